Fieldwren-CDA interface
=======================

This document is what you see at the ports of ``cda``: the pins, the register
ring, the result record and the capture map. It gives every rule that a
testbench needs. The arithmetic behind the results is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 122.88 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - sample valid, at most one per cycle
   * - ``smp_i``, ``smp_q``
     - in
     - 16 each
     - ``clk``
     - chip-rate I and Q, two's complement
   * - ``smp_trigger``
     - in
     - 1
     - ``clk``
     - slot trigger, qualified by ``smp_valid``
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - host DMA ready
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result beat
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - last beat of a record
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - frames from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - frames to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; opens every clock gate while 1
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode; 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - scan chains; ``scan_out`` is 0 when ``scan_mode`` is 0

All ``clk`` ports are sampled and driven on the rising edge. Hold
``scan_en`` and ``scan_mode`` at 0 in operation.

Samples
-------

A sample is taken in every cycle with ``smp_valid`` high. Samples are ignored
unless the engine is armed or capturing. The first sample with both
``smp_valid`` and ``smp_trigger`` high while the engine is armed becomes chip
0 of the capture, and the next 4,095 valid samples are chips 1 to 4,095.
``smp_trigger`` is ignored on samples that are not chip 0. A trigger while the
engine is capturing, analysing or streaming sets the ``TRIG_BUSY`` event. A
trigger before the engine is armed has no effect. The trigger is judged on the
port in the cycle of the sample, so a configuration word that arrives in that
same cycle counts as arriving during the slot.

Valid samples may come with any gaps. The chip rate of a real signal is one
sample every 32 cycles; the testbench may send one per cycle.

The host must set ``SCR_X`` and ``SCR_Y`` to the generator states of chip 0
of the slot to be analysed. The slot boundary must lie in the first 256 chips
of the capture. The search needs the DPCCH at -8 dB of the slot's power or
more, or at -12 dB or more while the carrier offset lies within +-0.0001
turns a chip. Below that the boundary, and every figure of the record, can
be wrong. Inside that range the specification's "Symbol decisions" states
how far the other figures can still be off. The carrier offset must lie
within +-0.001 turns a chip (+-3.84 kHz).

Result stream
-------------

A beat moves when ``res_valid`` and ``res_ready`` are both high. Once
``res_valid`` is high, ``res_data`` and ``res_last`` hold until the beat
moves. ``res_ready`` may be low for any time; the engine waits. A core reset
drops ``res_valid`` and abandons the record.

Each analysed slot gives one record of 520 beats:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - ``[63:48]``
     - 0xC0DA, record format
   * -
     - ``[47:32]``
     - slot count, the number of records sent since core reset, this one
       included
   * -
     - ``[31:24]``
     - ``LANES``
   * -
     - ``[23:16]``
     - slot boundary ``b`` (chips)
   * -
     - ``[11:8]``
     - number of active codes (0 to 8)
   * -
     - ``[0]``
     - code table overflow (more than eight codes passed selection, or a
       split of a code found no free table entry)
   * - 1
     - ``[63:32]``
     - ``PHASE``, carrier phase at chip 0 of the slot (2^32 is a turn)
   * -
     - ``[31:0]``
     - ``FREQ``, carrier frequency in turns per chip times 2^32
   * - 2
     - ``[63:40]``
     - ``EVM``, residual over ideal power times 2^24 (2^24 - 1 at or above 1)
   * -
     - ``[39:0]``
     - ``P_SUM``, total SF256 power of the error pass
   * - 3
     - ``[63:32]``
     - search cycles, from the first search read to the end of the search
   * -
     - ``[31:0]``
     - analysis cycles, from the write of chip 4,095 to the start of the
       record
   * - 4 to 11
     - ``[63]``
     - table entry valid
   * -
     - ``[59:56]``
     - level ``l`` (SF = 2^l, 2 to 8)
   * -
     - ``[55:48]``
     - code number ``k`` at that SF
   * -
     - ``[47:46]``, ``[45:44]``
     - modulation of the I and of the Q branch: 0 off, 1 BPSK, 2 4PAM
   * -
     - ``[31:16]``, ``[15:0]``
     - chip amplitude of the I and of the Q branch
   * - 12 to 519
     - ``[63:32]``
     - code-domain power of code address ``beat - 12``
   * -
     - ``[31:0]``
     - code-domain error of the same code

Code address ``2^l - 4 + k`` holds code ``k`` at SF ``2^l``: SF4 codes at 0
to 3, SF8 at 4 to 11 and so on up to SF256 at 252 to 507. Unused bits are 0.
``res_last`` is high on beat 519 only. Beat 3 depends on the cycle-level
schedule and is not part of the reference model's bit-exact record.

Register ring
-------------

The ring carries frames of three bytes, sent on consecutive ``ring_clk``
cycles with ``ring_in_valid`` high:

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0, head
     - ``[7]``, ``[6:0]``
     - done, hop count
   * - 1, command
     - ``[7]``, ``[6:0]``
     - write (1) or read (0), register address
   * - 2, data
     - ``[7:0]``
     - write data, or read data on the way back

Every byte that the node takes leaves on ``ring_out_*`` exactly two
``ring_clk`` cycles after it arrived. A frame with done = 1 passes
unchanged. A frame with done = 0 and a hop count above 0 passes with the
hop count reduced by one. A frame with done
= 0 and hop count 0 is for this node: the node executes it and passes it on
with done = 1, hop count 0, the same command, and as data the register's value
after the access and after any update in the same cycle. A read therefore
returns a status word that arrives in that cycle, and a write of 1 to
``EVENTS`` returns the bits left set. A write to a read-only register returns
its value, and an unknown address returns 0. A frame whose valid drops
before the third byte is not executed; its bytes pass on as modified so far.
Gaps between frames may have any length. ``ring_out_data`` is meaningful only
while ``ring_out_valid`` is high, and holds its last value otherwise (0x00
after a ring reset).

A node takes a head only after an idle ``ring_clk`` edge, that is, an edge
with ``ring_in_valid`` low, and edges while the node is held in ring reset
count. Once it has seen one, the node stays aligned to frames, so frames may
follow each other with no gap, until a byte arrives on an edge while the node
is held in reset. In operation this matters only at a ring reset. A frame in
flight when the ring reset ends is dropped, together with every byte after
it up to the first idle edge, so a frame that follows it with no gap is
dropped too. A dropped byte is not executed and returns nothing.
``ring_out_valid`` stays low for it and ``ring_out_data`` holds, as in an
idle cycle. Keep ``ring_clk`` running through a ring reset, because the node
counts idle edges only on ``ring_clk`` edges, and after power-up its
alignment is undefined until the first ``ring_clk`` edge of a ring reset.
The edge for the first frame after a ring reset is given under "Resets".
Releases up to 3.1 take the first byte after a ring reset as a head instead.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``CTRL``
     - R/W
     - 0x00
     - bit 0 ``ARM``, bit 1 ``CONT``; every write starts a configuration
       transfer
   * - 0x01 to 0x04
     - ``SCR_X``
     - R/W
     - 0
     - x-generator state at chip 0 of the slot, bits 7:0 first; bit 24 is
       bit 0 of 0x04
   * - 0x05 to 0x08
     - ``SCR_Y``
     - R/W
     - 0
     - y-generator state, as ``SCR_X``
   * - 0x09
     - ``PILOT``
     - R/W
     - 0
     - bits 1:0, pilot bits of DPCCH symbols 0 and 1 of the slot
   * - 0x0A, 0x0B
     - ``THRESH``
     - R/W
     - 0x0042
     - selection threshold as a fraction of the total power times 2^16, low
       byte first (0x0042 is about -30 dB)
   * - 0x10
     - ``STATUS``
     - R
     - 0x00
     - bits 2:0 engine state (0 idle, 1 armed, 2 capture, 3 analyse,
       4 stream), bit 4 ``CFG_BUSY``, bit 5 ``STAT_VALID``
   * - 0x11
     - ``EVENTS``
     - R/W1C
     - 0x00
     - bit 0 ``SLOT_DONE``, bit 1 ``TRIG_BUSY``, bit 2 ``CODE_OVF``
   * - 0x12
     - ``BOUNDARY``
     - R
     - 0x00
     - slot boundary of the last analysed slot
   * - 0x13
     - ``NACTIVE``
     - R
     - 0x00
     - active codes of the last analysed slot
   * - 0x14, 0x15
     - ``SLOTCNT``
     - R
     - 0x0000
     - slot count, low byte first
   * - 0x1F
     - ``ID``
     - R
     - 0xCD
     - block identity

Other addresses read 0 and ignore writes. Unused bits read 0.
``STATUS``, ``BOUNDARY``, ``NACTIVE`` and ``SLOTCNT`` show the last status
word that reached the ring; ``STAT_VALID`` is 1 once one has arrived since
ring reset.

Configuration
~~~~~~~~~~~~~

A write to ``CTRL`` copies ``CTRL``, ``SCR_X``, ``SCR_Y``, ``PILOT`` and
``THRESH`` into the held configuration word and starts a transfer to the core.
``CFG_BUSY`` is 1 from the write until the transfer has ended. A write to
``CTRL`` during a transfer is kept: the held word is loaded again, from the
registers as they are then, when the current transfer ends. Write the other
registers first and ``CTRL`` last.

With no transfer in progress, the request that takes the held word to the
core rises on the second rising ``ring_clk`` edge after the edge that takes
the data byte of the ``CTRL`` write. Within two core periods (16.3 ns) of
that edge the request has reached the core's synchronizer, and the core then
loads the whole word within two more core cycles, even if a ring reset comes
in between. A ring reset before the request rises therefore ends the
transfer with no load, a ring reset in the two core periods after it may
find the word loaded or not, and a later ring reset finds it loaded.
``CFG_BUSY`` reads 0 within 20 ``ring_clk`` cycles after the request rises,
unless a kept write starts another transfer.

In the core:

* A word with ``ARM`` = 1 arms an idle engine. While the engine is armed and
  waiting, its shadow follows every new word. From the trigger until the last
  beat of that slot's record the engine uses only the shadow, so a transfer
  during capture or analysis takes effect at the next slot.
* After the last beat of a record the engine arms again if the current word
  has ``ARM`` = 1 and either ``CONT`` = 1 or a word with ``ARM`` = 1 arrived
  during the slot. Otherwise it goes idle.
* A word with ``ARM`` = 0 disarms an armed engine that has not yet seen a
  trigger. A slot in progress always completes.

Status
~~~~~~

The core sends a new status word whenever its state, boundary, active count
or slot count changes, an event occurs or a configuration word is loaded, and
the previous transfer has ended. A field that changes twice during a transfer
is sent once, with its latest value. Outside resets, a status word or event
reaches the ring registers within 20 ``ring_clk`` cycles of the change that
causes it. The engine reports state 3 (analyse) from the end of capture,
search included, and the slot count steps when the record starts, in the
same status word as state 4. The ring shows each word complete; a read
never mixes two words. Events are never lost: each is set in ``EVENTS`` by
the first status word after it. ``SLOT_DONE`` is set once per record, after
its last beat.

The status word that the core sends after a core reset shows ``BOUNDARY``
and ``NACTIVE`` as 0. During a slot, ``BOUNDARY`` keeps the previous slot's
boundary through the capture and the search, and takes the new boundary
when the search ends, while the state is 3. ``NACTIVE`` keeps the previous
slot's count until the selection of pass 1, which comes after the search
and the power sweep. There it drops to 0 and rises by one for each selected
code, and the spreading-factor test of passes 1 to 3 can raise it further.
It never falls during the rest of the slot. From the test of pass 3 on it
holds the slot's count, which beat 0 of the record also gives, through
pass 4, the error pass and the record, until the selection of the next
slot. A read can miss some of these steps, because a field that changes
twice during a transfer is sent once.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - core
     - ring
   * - ``rst_n`` alone
     - engine idle, record abandoned, slot count 0; configuration kept
     - all registers kept; a pending configuration transfer completes after
       reset; the next status word arrives as stated below
   * - ``ring_rst_n`` alone
     - configuration, shadow and slot in progress kept, except that a word
       whose request reached the core's synchronizer in the two core cycles
       before the reset may still load, with the effect of its ``ARM`` bit
     - registers to their reset values, ``EVENTS`` cleared, a transfer in
       progress abandoned; the next status word arrives after reset ends

Both resets are released through a two-stage synchronizer, so the logic
behind a port leaves reset on the second rising clock edge after the
synchronizer sees the pin high. Each raw reset reaches its synchronizer
within one core period (8.138 ns) of its pin, so counted from the pin that
is the second or the third rising edge of its clock. Until then, samples and ``res_ready`` are ignored and
``res_valid`` is low (core), and ring input is ignored and
``ring_out_valid`` is low (ring). A sample or a frame sent on the edge after
the synchronizer's second stage has risen is taken. Counted from the pin,
send the first one on the fourth rising edge or later. Note that after a
core reset the engine is idle, so with an armed ``CTRL`` word pending in
the ring, the first trigger it can take comes after that word has crossed
to the core, later than the edge named here.

On the ring, that first frame must also have ``ring_in_valid`` low on the
edge before it. A host that keeps ``ring_in_valid`` low from at least one
edge while the pin is low until its first frame meets this at either release
edge, because those idle edges fall inside the reset, so the first frame
after a ring reset still goes on the fourth rising edge from the pin or
later. A frame in flight when the ring reset ends is dropped as "Register
ring" describes.

After a core reset the core always sends one status word, 32 ``clk``
cycles after it leaves reset, even if nothing has changed. It reaches the
ring registers within 11 ``ring_clk`` cycles (440 ns) after ``rst_n`` rises.
It shows ``SLOTCNT`` as 0 and state idle, or state 1 (armed) where a
configuration word loaded after the reset has already armed the engine. A
status word whose request had reached the ring when the core reset came may
arrive before it, up to 105 ns after ``rst_n`` falls.

After either reset, write the configuration registers and then ``CTRL``
again. A transfer whose word the core had not yet loaded when the core reset
came is loaded within four ``clk`` cycles after the core leaves reset, and a
word with ``ARM`` = 1 has then armed the engine. A transfer that the core
had already loaded may load again when the reset ends, if the ring still
holds its request then, or may end without a load, so a word with
``ARM`` = 1 may or may not arm the engine. ``STATUS`` shows which, with state 1
(armed) or 0 (idle), once ``CFG_BUSY`` has read 0 and reads 0 again 16
``ring_clk`` cycles later. The second read is needed because a load after
the reset can come a few cycles after the ring has seen the transfer end.
Events that the core had collected but not yet sent are lost with the reset.
After a ring reset the next status word arrives on the next change, event or
``CTRL`` write, or at once if the core's request was high when the reset
ended.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A ring write to a configuration register during a transfer changes the
  register at once; the held word being transferred is not affected.
* A ring read of ``STATUS`` in the cycle in which a status word arrives
  returns the new word.
* A ring write of 1 to an ``EVENTS`` bit in the cycle in which a status word
  sets the same bit leaves the bit set: the new event wins.
* A trigger in the cycle in which the last beat of a record moves, or in the
  cycle after it, is ignored and sets ``TRIG_BUSY``.

Capture map
-----------

The capture memory holds 4,096 chips in 2,048 words of 64 bits, spread over
four 512x64 macros.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - word of chip ``c``
     - ``w = c >> 1``
   * - bank (macro)
     - ``w[10:9]``
   * - row in the bank
     - ``w[8:0]``
   * - chip ``2w``
     - bits 15:0 I, bits 31:16 Q
   * - chip ``2w + 1``
     - bits 47:32 I, bits 63:48 Q
   * - analysed slot
     - chips ``b`` to ``b + 2559``, words 0 to 1,407 at most
   * - symbol store
     - words 1,408 to 2,047 (bank 2 rows 384 to 511 and all of bank 3)

The symbol store holds the decided symbols of the active codes between the
forward and the inverse sweep of a pass. It is never part of an analysed slot,
because ``b`` is at most 255. Its layout is in the specification.
