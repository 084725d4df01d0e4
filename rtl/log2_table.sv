// Logarithm table. Entry k is floor(log2(1 + k/64) * 2^16 + 0.5), and k = 64 is the default item.
module log2_table (
    input  logic [5:0]  index,
    output logic [16:0] lower,
    output logic [16:0] upper
);

    function automatic logic [16:0] entry(input logic [6:0] k);
        case (k)
            7'd0: entry = 17'd0;
            7'd1: entry = 17'd1466;
            7'd2: entry = 17'd2909;
            7'd3: entry = 17'd4331;
            7'd4: entry = 17'd5732;
            7'd5: entry = 17'd7112;
            7'd6: entry = 17'd8473;
            7'd7: entry = 17'd9814;
            7'd8: entry = 17'd11136;
            7'd9: entry = 17'd12440;
            7'd10: entry = 17'd13727;
            7'd11: entry = 17'd14996;
            7'd12: entry = 17'd16248;
            7'd13: entry = 17'd17484;
            7'd14: entry = 17'd18704;
            7'd15: entry = 17'd19909;
            7'd16: entry = 17'd21098;
            7'd17: entry = 17'd22272;
            7'd18: entry = 17'd23433;
            7'd19: entry = 17'd24579;
            7'd20: entry = 17'd25711;
            7'd21: entry = 17'd26830;
            7'd22: entry = 17'd27936;
            7'd23: entry = 17'd29029;
            7'd24: entry = 17'd30109;
            7'd25: entry = 17'd31178;
            7'd26: entry = 17'd32234;
            7'd27: entry = 17'd33279;
            7'd28: entry = 17'd34312;
            7'd29: entry = 17'd35334;
            7'd30: entry = 17'd36346;
            7'd31: entry = 17'd37346;
            7'd32: entry = 17'd38336;
            7'd33: entry = 17'd39316;
            7'd34: entry = 17'd40286;
            7'd35: entry = 17'd41246;
            7'd36: entry = 17'd42196;
            7'd37: entry = 17'd43137;
            7'd38: entry = 17'd44068;
            7'd39: entry = 17'd44990;
            7'd40: entry = 17'd45904;
            7'd41: entry = 17'd46809;
            7'd42: entry = 17'd47705;
            7'd43: entry = 17'd48593;
            7'd44: entry = 17'd49472;
            7'd45: entry = 17'd50344;
            7'd46: entry = 17'd51207;
            7'd47: entry = 17'd52063;
            7'd48: entry = 17'd52911;
            7'd49: entry = 17'd53751;
            7'd50: entry = 17'd54584;
            7'd51: entry = 17'd55410;
            7'd52: entry = 17'd56229;
            7'd53: entry = 17'd57040;
            7'd54: entry = 17'd57845;
            7'd55: entry = 17'd58643;
            7'd56: entry = 17'd59434;
            7'd57: entry = 17'd60219;
            7'd58: entry = 17'd60997;
            7'd59: entry = 17'd61769;
            7'd60: entry = 17'd62534;
            7'd61: entry = 17'd63294;
            7'd62: entry = 17'd64047;
            7'd63: entry = 17'd64794;
            default: entry = 17'd65536;
        endcase
    endfunction

    assign lower = entry({1'b0, index});
    assign upper = entry({1'b0, index} + 7'd1);

endmodule
