# WCDMA uplink signal generator

import math
from functools import lru_cache

import numpy as np

CHIP_RATE = 3.84e6
SLOT_CHIPS = 2560
FRAME_CHIPS = 38400
CAPTURE_CHIPS = 4096
LONG_CODE_SHIFT = 16777232


def m_sequence(initial, taps, length):
    """Return bits 0..length-1 of s(n+25) = XOR of s(n+t) over taps.

    The sequence is stepped in blocks: squaring the feedback polynomial over
    GF(2) gives s(n + 25*2^k) = XOR of s(n + t*2^k), which fills 22*2^k bits
    at a time once 25*2^k bits are known.
    """
    bits = np.zeros(length + 25, dtype=np.uint8)
    bits[:25] = initial
    filled = 25
    scale = 1
    while filled < length:
        while 25 * scale * 2 <= filled:
            scale *= 2
        lag = 25 * scale
        chunk = min((25 - max(taps)) * scale, length - filled)
        block = np.zeros(chunk, dtype=np.uint8)
        for tap in taps:
            start = filled - lag + tap * scale
            block ^= bits[start:start + chunk]
        bits[filled:filled + chunk] = block
        filled += chunk
    return bits[:length]


@lru_cache(maxsize=4)
def long_code_sequences(number):
    """Return the x and y sequences of long scrambling code `number`.

    3GPP TS 25.213, Spreading and modulation (FDD), section 4.3.2.2: x starts
    from the 24 bits of the code number with x(24) = 1, y from all ones.
    """
    length = LONG_CODE_SHIFT + FRAME_CHIPS + 25
    x_initial = [(number >> i) & 1 for i in range(24)] + [1]
    x_bits = m_sequence(x_initial, (0, 3), length)
    y_bits = m_sequence([1] * 25, (0, 1, 2, 3), length)
    return x_bits, y_bits


def register_states(number, slot):
    """Return the SCR_X and SCR_Y values for chip 0 of `slot` of a frame."""
    x_bits, y_bits = long_code_sequences(number)
    start = SLOT_CHIPS * slot
    x_state = sum(int(x_bits[start + i]) << i for i in range(25))
    y_state = sum(int(y_bits[start + i]) << i for i in range(25))
    return x_state, y_state


@lru_cache(maxsize=4)
def frame_code(number):
    """Return the complex scrambling code of one frame as a complex array.

    TS 25.213 section 4.3.2.2 defines C(i) = c1(i) * (1 + j (-1)^i c2(2 floor(i/2)))
    with c2 the z sequence taken 16,777,232 chips later.
    """
    x_bits, y_bits = long_code_sequences(number)
    index = np.arange(FRAME_CHIPS)
    c1 = 1 - 2 * (x_bits[index] ^ y_bits[index]).astype(np.int64)
    shifted = index + LONG_CODE_SHIFT
    c2 = 1 - 2 * (x_bits[shifted] ^ y_bits[shifted]).astype(np.int64)
    even = index - (index % 2)
    alternate = 1 - 2 * (index % 2)
    return c1 * (1 + 1j * alternate * c2[even])


def ovsf(spreading_factor, k):
    """Return C(SF, k) as a list of +1/-1 (TS 25.213 section 4.3.1.1)."""
    if spreading_factor == 1:
        return [1]
    parent = ovsf(spreading_factor // 2, k // 2)
    if k % 2:
        return parent + [-chip for chip in parent]
    return parent + parent


class Channel:
    """One code channel: branch 'I' or 'Q', BPSK or 4PAM symbols, a gain.

    `symbols` fixes the symbols of the analysed slot; other slots and any
    symbol left unset are drawn at random. `pilot` sets the first two symbols
    of every slot's DPCCH (bit 1 is -1).
    """

    def __init__(self, name, spreading_factor, code, branch, gain, modulation="bpsk",
                 symbols=None, pilot=None):
        self.name = name
        self.spreading_factor = spreading_factor
        self.code = code
        self.branch = branch
        self.gain = gain
        self.modulation = modulation
        self.symbols = symbols
        self.pilot = pilot

    def slot_symbols(self, rng, analysed):
        count = SLOT_CHIPS // self.spreading_factor
        if self.modulation == "pam4":
            # Levels of 4PAM at unit mean power, as for the E-DPDCH (TS 25.213 section 4.2.1)
            values = rng.choice([-3.0, -1.0, 1.0, 3.0], size=count) / math.sqrt(5)
        else:
            values = rng.choice([-1.0, 1.0], size=count)
        if self.pilot is not None:
            values[0] = -1.0 if self.pilot & 1 else 1.0
            values[1] = -1.0 if self.pilot & 2 else 1.0
        if analysed and self.symbols is not None:
            values = np.array(self.symbols, dtype=float)
        return values


class Case:
    def __init__(self, name, channels, slot=0, boundary=0, code_number=0, frequency=0.0,
                 phase=0.0, snr_db=None, level_dbfs=-12.0, seed=1, lead="slot", thresh=0x0042,
                 note=""):
        self.name = name
        self.channels = channels
        self.slot = slot
        self.boundary = boundary
        self.code_number = code_number
        self.frequency = frequency
        self.phase = phase
        self.snr_db = snr_db
        self.level_dbfs = level_dbfs
        self.seed = seed
        self.lead = lead
        self.thresh = thresh
        self.note = note

    @property
    def pilot(self):
        for channel in self.channels:
            if channel.pilot is not None:
                return channel.pilot
        return 0


def generate(case):
    """Return the 4,096 captured chips (I, Q lists of ints) and the scale used."""
    rng = np.random.default_rng(case.seed)
    code = frame_code(case.code_number)

    # Place the capture on the slot grid
    relative = np.arange(CAPTURE_CHIPS) - case.boundary
    absolute = SLOT_CHIPS * case.slot + relative
    slot_index = absolute // SLOT_CHIPS
    first_slot = int(slot_index.min())
    last_slot = int(slot_index.max())

    # Spread every channel over the slots the capture touches
    baseband = np.zeros(CAPTURE_CHIPS, dtype=complex)
    for channel in case.channels:
        chips = np.array(ovsf(channel.spreading_factor, channel.code), dtype=float)
        unit = 1.0 if channel.branch == "I" else 1j
        for slot in range(first_slot, last_slot + 1):
            values = channel.slot_symbols(rng, slot == case.slot)
            mask = slot_index == slot
            position = absolute[mask] - SLOT_CHIPS * slot
            spread = values[position // channel.spreading_factor] * chips[position % channel.spreading_factor]
            baseband[mask] += unit * channel.gain * spread

    # Scramble with the frame-periodic code
    signal = baseband * code[absolute % FRAME_CHIPS]
    if case.lead == "noise":
        signal[relative < 0] = 0

    # Add carrier offset and noise
    signal *= np.exp(1j * (case.phase + 2 * math.pi * case.frequency * relative / CHIP_RATE))
    power = np.mean(np.abs(signal[relative >= 0]) ** 2)
    if case.snr_db is not None:
        sigma = math.sqrt(power / 10 ** (case.snr_db / 10) / 2)
        signal += sigma * (rng.standard_normal(CAPTURE_CHIPS) + 1j * rng.standard_normal(CAPTURE_CHIPS))
        power = np.mean(np.abs(signal[relative >= 0]) ** 2)

    # Quantize to 16 bits, clipping at +-32767
    scale = 32768 * 10 ** (case.level_dbfs / 20) / math.sqrt(power)
    quantized_i = np.clip(np.round(signal.real * scale), -32767, 32767).astype(np.int64)
    quantized_q = np.clip(np.round(signal.imag * scale), -32767, 32767).astype(np.int64)
    clipped = int(np.sum(np.abs(quantized_i) == 32767) + np.sum(np.abs(quantized_q) == 32767))
    return [int(v) for v in quantized_i], [int(v) for v in quantized_q], scale, clipped
