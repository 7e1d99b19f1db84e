// Carrier phase and frequency rotator
module cda_rotator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               sweep_start,
    input  logic [31:0]        PHASE,
    input  logic [31:0]        FREQ,
    input  logic               dsc_valid,
    input  logic signed [17:0] dsc_i,
    input  logic signed [17:0] dsc_q,
    input  logic [11:0]        dsc_idx,
    input  logic               dsc_flush,
    output logic               rot_valid,
    output logic signed [17:0] rot_i,
    output logic signed [17:0] rot_q,
    output logic [11:0]        rot_idx,
    output logic               rot_flush
);

    logic [31:0]        theta;
    logic [1:0]         quadrant;
    logic [7:0]         step;
    logic [12:0]        near;
    logic [12:0]        far;
    logic signed [13:0] cos_value;
    logic signed [13:0] sin_value;

    logic               table_valid;
    logic               table_flush;
    logic [11:0]        table_idx;
    logic signed [17:0] table_i;
    logic signed [17:0] table_q;
    logic signed [13:0] table_cos;
    logic signed [13:0] table_sin;

    logic signed [6:0]  cos_high;
    logic signed [6:0]  sin_high;
    logic signed [7:0]  cos_low;
    logic signed [7:0]  sin_low;

    logic               part_valid;
    logic               part_flush;
    logic [11:0]        part_idx;
    logic signed [24:0] part_cos_high_i;
    logic signed [24:0] part_cos_high_q;
    logic signed [24:0] part_sin_high_i;
    logic signed [24:0] part_sin_high_q;
    logic signed [24:0] part_cos_low_i;
    logic signed [24:0] part_cos_low_q;
    logic signed [24:0] part_sin_low_i;
    logic signed [24:0] part_sin_low_q;
    // Bits 12:0 of the joined product fall to the final shift.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [30:0] full_i;
    logic signed [30:0] full_q;
    /* verilator lint_on UNUSEDSIGNAL */

    // Quarter-wave cosine table, round(8191 * cos(2 pi k / 1024))
    function automatic logic [12:0] quarter_cos(input logic [7:0] k);
        case (k)
            8'd0: quarter_cos = 13'd8191;
            8'd1: quarter_cos = 13'd8191;
            8'd2: quarter_cos = 13'd8190;
            8'd3: quarter_cos = 13'd8190;
            8'd4: quarter_cos = 13'd8189;
            8'd5: quarter_cos = 13'd8187;
            8'd6: quarter_cos = 13'd8185;
            8'd7: quarter_cos = 13'd8183;
            8'd8: quarter_cos = 13'd8181;
            8'd9: quarter_cos = 13'd8179;
            8'd10: quarter_cos = 13'd8176;
            8'd11: quarter_cos = 13'd8172;
            8'd12: quarter_cos = 13'd8169;
            8'd13: quarter_cos = 13'd8165;
            8'd14: quarter_cos = 13'd8161;
            8'd15: quarter_cos = 13'd8156;
            8'd16: quarter_cos = 13'd8152;
            8'd17: quarter_cos = 13'd8146;
            8'd18: quarter_cos = 13'd8141;
            8'd19: quarter_cos = 13'd8135;
            8'd20: quarter_cos = 13'd8129;
            8'd21: quarter_cos = 13'd8123;
            8'd22: quarter_cos = 13'd8116;
            8'd23: quarter_cos = 13'd8110;
            8'd24: quarter_cos = 13'd8102;
            8'd25: quarter_cos = 13'd8095;
            8'd26: quarter_cos = 13'd8087;
            8'd27: quarter_cos = 13'd8079;
            8'd28: quarter_cos = 13'd8070;
            8'd29: quarter_cos = 13'd8062;
            8'd30: quarter_cos = 13'd8053;
            8'd31: quarter_cos = 13'd8043;
            8'd32: quarter_cos = 13'd8034;
            8'd33: quarter_cos = 13'd8024;
            8'd34: quarter_cos = 13'd8013;
            8'd35: quarter_cos = 13'd8003;
            8'd36: quarter_cos = 13'd7992;
            8'd37: quarter_cos = 13'd7981;
            8'd38: quarter_cos = 13'd7969;
            8'd39: quarter_cos = 13'd7958;
            8'd40: quarter_cos = 13'd7946;
            8'd41: quarter_cos = 13'd7933;
            8'd42: quarter_cos = 13'd7921;
            8'd43: quarter_cos = 13'd7908;
            8'd44: quarter_cos = 13'd7894;
            8'd45: quarter_cos = 13'd7881;
            8'd46: quarter_cos = 13'd7867;
            8'd47: quarter_cos = 13'd7853;
            8'd48: quarter_cos = 13'd7838;
            8'd49: quarter_cos = 13'd7824;
            8'd50: quarter_cos = 13'd7809;
            8'd51: quarter_cos = 13'd7793;
            8'd52: quarter_cos = 13'd7778;
            8'd53: quarter_cos = 13'd7762;
            8'd54: quarter_cos = 13'd7745;
            8'd55: quarter_cos = 13'd7729;
            8'd56: quarter_cos = 13'd7712;
            8'd57: quarter_cos = 13'd7695;
            8'd58: quarter_cos = 13'd7678;
            8'd59: quarter_cos = 13'd7660;
            8'd60: quarter_cos = 13'd7642;
            8'd61: quarter_cos = 13'd7624;
            8'd62: quarter_cos = 13'd7605;
            8'd63: quarter_cos = 13'd7587;
            8'd64: quarter_cos = 13'd7567;
            8'd65: quarter_cos = 13'd7548;
            8'd66: quarter_cos = 13'd7528;
            8'd67: quarter_cos = 13'd7509;
            8'd68: quarter_cos = 13'd7488;
            8'd69: quarter_cos = 13'd7468;
            8'd70: quarter_cos = 13'd7447;
            8'd71: quarter_cos = 13'd7426;
            8'd72: quarter_cos = 13'd7405;
            8'd73: quarter_cos = 13'd7383;
            8'd74: quarter_cos = 13'd7361;
            8'd75: quarter_cos = 13'd7339;
            8'd76: quarter_cos = 13'd7316;
            8'd77: quarter_cos = 13'd7294;
            8'd78: quarter_cos = 13'd7271;
            8'd79: quarter_cos = 13'd7247;
            8'd80: quarter_cos = 13'd7224;
            8'd81: quarter_cos = 13'd7200;
            8'd82: quarter_cos = 13'd7176;
            8'd83: quarter_cos = 13'd7152;
            8'd84: quarter_cos = 13'd7127;
            8'd85: quarter_cos = 13'd7102;
            8'd86: quarter_cos = 13'd7077;
            8'd87: quarter_cos = 13'd7051;
            8'd88: quarter_cos = 13'd7026;
            8'd89: quarter_cos = 13'd7000;
            8'd90: quarter_cos = 13'd6973;
            8'd91: quarter_cos = 13'd6947;
            8'd92: quarter_cos = 13'd6920;
            8'd93: quarter_cos = 13'd6893;
            8'd94: quarter_cos = 13'd6866;
            8'd95: quarter_cos = 13'd6838;
            8'd96: quarter_cos = 13'd6811;
            8'd97: quarter_cos = 13'd6783;
            8'd98: quarter_cos = 13'd6754;
            8'd99: quarter_cos = 13'd6726;
            8'd100: quarter_cos = 13'd6697;
            8'd101: quarter_cos = 13'd6668;
            8'd102: quarter_cos = 13'd6638;
            8'd103: quarter_cos = 13'd6609;
            8'd104: quarter_cos = 13'd6579;
            8'd105: quarter_cos = 13'd6549;
            8'd106: quarter_cos = 13'd6519;
            8'd107: quarter_cos = 13'd6488;
            8'd108: quarter_cos = 13'd6457;
            8'd109: quarter_cos = 13'd6426;
            8'd110: quarter_cos = 13'd6395;
            8'd111: quarter_cos = 13'd6363;
            8'd112: quarter_cos = 13'd6332;
            8'd113: quarter_cos = 13'd6300;
            8'd114: quarter_cos = 13'd6267;
            8'd115: quarter_cos = 13'd6235;
            8'd116: quarter_cos = 13'd6202;
            8'd117: quarter_cos = 13'd6169;
            8'd118: quarter_cos = 13'd6136;
            8'd119: quarter_cos = 13'd6103;
            8'd120: quarter_cos = 13'd6069;
            8'd121: quarter_cos = 13'd6035;
            8'd122: quarter_cos = 13'd6001;
            8'd123: quarter_cos = 13'd5967;
            8'd124: quarter_cos = 13'd5932;
            8'd125: quarter_cos = 13'd5898;
            8'd126: quarter_cos = 13'd5863;
            8'd127: quarter_cos = 13'd5827;
            8'd128: quarter_cos = 13'd5792;
            8'd129: quarter_cos = 13'd5756;
            8'd130: quarter_cos = 13'd5720;
            8'd131: quarter_cos = 13'd5684;
            8'd132: quarter_cos = 13'd5648;
            8'd133: quarter_cos = 13'd5612;
            8'd134: quarter_cos = 13'd5575;
            8'd135: quarter_cos = 13'd5538;
            8'd136: quarter_cos = 13'd5501;
            8'd137: quarter_cos = 13'd5463;
            8'd138: quarter_cos = 13'd5426;
            8'd139: quarter_cos = 13'd5388;
            8'd140: quarter_cos = 13'd5350;
            8'd141: quarter_cos = 13'd5312;
            8'd142: quarter_cos = 13'd5274;
            8'd143: quarter_cos = 13'd5235;
            8'd144: quarter_cos = 13'd5196;
            8'd145: quarter_cos = 13'd5157;
            8'd146: quarter_cos = 13'd5118;
            8'd147: quarter_cos = 13'd5079;
            8'd148: quarter_cos = 13'd5039;
            8'd149: quarter_cos = 13'd5000;
            8'd150: quarter_cos = 13'd4960;
            8'd151: quarter_cos = 13'd4920;
            8'd152: quarter_cos = 13'd4879;
            8'd153: quarter_cos = 13'd4839;
            8'd154: quarter_cos = 13'd4798;
            8'd155: quarter_cos = 13'd4757;
            8'd156: quarter_cos = 13'd4716;
            8'd157: quarter_cos = 13'd4675;
            8'd158: quarter_cos = 13'd4634;
            8'd159: quarter_cos = 13'd4592;
            8'd160: quarter_cos = 13'd4551;
            8'd161: quarter_cos = 13'd4509;
            8'd162: quarter_cos = 13'd4467;
            8'd163: quarter_cos = 13'd4425;
            8'd164: quarter_cos = 13'd4382;
            8'd165: quarter_cos = 13'd4340;
            8'd166: quarter_cos = 13'd4297;
            8'd167: quarter_cos = 13'd4254;
            8'd168: quarter_cos = 13'd4211;
            8'd169: quarter_cos = 13'd4168;
            8'd170: quarter_cos = 13'd4124;
            8'd171: quarter_cos = 13'd4081;
            8'd172: quarter_cos = 13'd4037;
            8'd173: quarter_cos = 13'd3994;
            8'd174: quarter_cos = 13'd3950;
            8'd175: quarter_cos = 13'd3905;
            8'd176: quarter_cos = 13'd3861;
            8'd177: quarter_cos = 13'd3817;
            8'd178: quarter_cos = 13'd3772;
            8'd179: quarter_cos = 13'd3728;
            8'd180: quarter_cos = 13'd3683;
            8'd181: quarter_cos = 13'd3638;
            8'd182: quarter_cos = 13'd3593;
            8'd183: quarter_cos = 13'd3547;
            8'd184: quarter_cos = 13'd3502;
            8'd185: quarter_cos = 13'd3457;
            8'd186: quarter_cos = 13'd3411;
            8'd187: quarter_cos = 13'd3365;
            8'd188: quarter_cos = 13'd3319;
            8'd189: quarter_cos = 13'd3273;
            8'd190: quarter_cos = 13'd3227;
            8'd191: quarter_cos = 13'd3181;
            8'd192: quarter_cos = 13'd3135;
            8'd193: quarter_cos = 13'd3088;
            8'd194: quarter_cos = 13'd3041;
            8'd195: quarter_cos = 13'd2995;
            8'd196: quarter_cos = 13'd2948;
            8'd197: quarter_cos = 13'd2901;
            8'd198: quarter_cos = 13'd2854;
            8'd199: quarter_cos = 13'd2807;
            8'd200: quarter_cos = 13'd2759;
            8'd201: quarter_cos = 13'd2712;
            8'd202: quarter_cos = 13'd2665;
            8'd203: quarter_cos = 13'd2617;
            8'd204: quarter_cos = 13'd2569;
            8'd205: quarter_cos = 13'd2522;
            8'd206: quarter_cos = 13'd2474;
            8'd207: quarter_cos = 13'd2426;
            8'd208: quarter_cos = 13'd2378;
            8'd209: quarter_cos = 13'd2330;
            8'd210: quarter_cos = 13'd2281;
            8'd211: quarter_cos = 13'd2233;
            8'd212: quarter_cos = 13'd2185;
            8'd213: quarter_cos = 13'd2136;
            8'd214: quarter_cos = 13'd2088;
            8'd215: quarter_cos = 13'd2039;
            8'd216: quarter_cos = 13'd1990;
            8'd217: quarter_cos = 13'd1941;
            8'd218: quarter_cos = 13'd1893;
            8'd219: quarter_cos = 13'd1844;
            8'd220: quarter_cos = 13'd1795;
            8'd221: quarter_cos = 13'd1746;
            8'd222: quarter_cos = 13'd1696;
            8'd223: quarter_cos = 13'd1647;
            8'd224: quarter_cos = 13'd1598;
            8'd225: quarter_cos = 13'd1549;
            8'd226: quarter_cos = 13'd1499;
            8'd227: quarter_cos = 13'd1450;
            8'd228: quarter_cos = 13'd1400;
            8'd229: quarter_cos = 13'd1351;
            8'd230: quarter_cos = 13'd1301;
            8'd231: quarter_cos = 13'd1252;
            8'd232: quarter_cos = 13'd1202;
            8'd233: quarter_cos = 13'd1152;
            8'd234: quarter_cos = 13'd1102;
            8'd235: quarter_cos = 13'd1053;
            8'd236: quarter_cos = 13'd1003;
            8'd237: quarter_cos = 13'd953;
            8'd238: quarter_cos = 13'd903;
            8'd239: quarter_cos = 13'd853;
            8'd240: quarter_cos = 13'd803;
            8'd241: quarter_cos = 13'd753;
            8'd242: quarter_cos = 13'd703;
            8'd243: quarter_cos = 13'd653;
            8'd244: quarter_cos = 13'd603;
            8'd245: quarter_cos = 13'd552;
            8'd246: quarter_cos = 13'd502;
            8'd247: quarter_cos = 13'd452;
            8'd248: quarter_cos = 13'd402;
            8'd249: quarter_cos = 13'd352;
            8'd250: quarter_cos = 13'd301;
            8'd251: quarter_cos = 13'd251;
            8'd252: quarter_cos = 13'd201;
            8'd253: quarter_cos = 13'd151;
            8'd254: quarter_cos = 13'd101;
            8'd255: quarter_cos = 13'd50;
            default: quarter_cos = 13'd0;
        endcase
    endfunction

    // Advance the phase once per chip, held through flush
    // The register holds theta + 2^21, so that bits 31:22 are the table index
    // rounded to nearest without an adder in front of the table.
    always_ff @(posedge clk) begin
        if (sweep_start) begin
            theta <= PHASE + 32'h0020_0000;
        end else if (dsc_valid && !dsc_flush) begin
            theta <= theta + FREQ;
        end
    end

    // Look up cosine and sine
    // Both come from one quarter wave read at k and at 256 - k. The entry
    // for 256 is zero and is not stored.
    assign quadrant = theta[31:30];
    assign step     = theta[29:22];
    assign near     = quarter_cos(step);
    assign far      = (step == 8'd0) ? 13'd0 : quarter_cos(8'd0 - step);

    always_comb begin
        if (quadrant[0]) begin
            cos_value = signed'({1'b0, far});
            sin_value = signed'({1'b0, near});
        end else begin
            cos_value = signed'({1'b0, near});
            sin_value = signed'({1'b0, far});
        end
        if (quadrant[1] ^ quadrant[0]) begin
            cos_value = -cos_value;
        end
        if (quadrant[1]) begin
            sin_value = -sin_value;
        end
    end

    always_ff @(posedge clk) begin
        table_i   <= dsc_i;
        table_q   <= dsc_q;
        table_idx <= dsc_idx;
        table_cos <= cos_value;
        table_sin <= sin_value;
    end

    // Form the partial products
    // Each multiplier is split at bit 7 of the table value. The eight
    // products are registered apart and summed in the next stage, so that no
    // stage holds a multiply and an addition in series.
    assign cos_high = 7'(table_cos >>> 7);
    assign sin_high = 7'(table_sin >>> 7);
    assign cos_low  = signed'({1'b0, table_cos[6:0]});
    assign sin_low  = signed'({1'b0, table_sin[6:0]});

    always_ff @(posedge clk) begin
        part_cos_high_i <= 25'(table_i) * 25'(cos_high);
        part_cos_high_q <= 25'(table_q) * 25'(cos_high);
        part_sin_high_i <= 25'(table_i) * 25'(sin_high);
        part_sin_high_q <= 25'(table_q) * 25'(sin_high);
        part_cos_low_i  <= 25'(table_i) * 25'(cos_low);
        part_cos_low_q  <= 25'(table_q) * 25'(cos_low);
        part_sin_low_i  <= 25'(table_i) * 25'(sin_low);
        part_sin_low_q  <= 25'(table_q) * 25'(sin_low);
        part_idx        <= table_idx;
    end

    // Join the halves and scale
    // The joined sum is kept to 31 bits, which holds it for every descrambled
    // chip because |d| <= 65536 * sqrt(2).
    assign full_i = ((31'(part_cos_high_i) + 31'(part_sin_high_q)) <<< 7)
                  + 31'(part_cos_low_i) + 31'(part_sin_low_q);
    assign full_q = ((31'(part_cos_high_q) - 31'(part_sin_high_i)) <<< 7)
                  + 31'(part_cos_low_q) - 31'(part_sin_low_i);

    always_ff @(posedge clk) begin
        rot_i   <= full_i[30:13];
        rot_q   <= full_q[30:13];
        rot_idx <= part_idx;
    end

    // Carry valid and flush
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_valid <= 1'b0;
            table_flush <= 1'b0;
            part_valid  <= 1'b0;
            part_flush  <= 1'b0;
            rot_valid   <= 1'b0;
            rot_flush   <= 1'b0;
        end else begin
            table_valid <= dsc_valid;
            table_flush <= dsc_flush;
            part_valid  <= table_valid;
            part_flush  <= table_flush;
            rot_valid   <= part_valid;
            rot_flush   <= part_flush;
        end
    end

endmodule
