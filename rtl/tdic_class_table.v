// ============================================================================
// tdic_class_table.v : ring base and last slot of a delay class
// ============================================================================

module tdic_class_table (
    input  wire [3:0]  cfg_ilen,
    input  wire [6:0]  class_index,
    output wire [14:0] base,
    output wire [8:0]  last_slot
);

    // ------------------------------------------------------------------------
    // T(c) = 95c - c(c-1)/2
    // ------------------------------------------------------------------------

    reg [12:0] triangle;

    always @(*) begin
        case (class_index)
            7'd0:  triangle = 13'd0;
            7'd1:  triangle = 13'd95;
            7'd2:  triangle = 13'd189;
            7'd3:  triangle = 13'd282;
            7'd4:  triangle = 13'd374;
            7'd5:  triangle = 13'd465;
            7'd6:  triangle = 13'd555;
            7'd7:  triangle = 13'd644;
            7'd8:  triangle = 13'd732;
            7'd9:  triangle = 13'd819;
            7'd10: triangle = 13'd905;
            7'd11: triangle = 13'd990;
            7'd12: triangle = 13'd1074;
            7'd13: triangle = 13'd1157;
            7'd14: triangle = 13'd1239;
            7'd15: triangle = 13'd1320;
            7'd16: triangle = 13'd1400;
            7'd17: triangle = 13'd1479;
            7'd18: triangle = 13'd1557;
            7'd19: triangle = 13'd1634;
            7'd20: triangle = 13'd1710;
            7'd21: triangle = 13'd1785;
            7'd22: triangle = 13'd1859;
            7'd23: triangle = 13'd1932;
            7'd24: triangle = 13'd2004;
            7'd25: triangle = 13'd2075;
            7'd26: triangle = 13'd2145;
            7'd27: triangle = 13'd2214;
            7'd28: triangle = 13'd2282;
            7'd29: triangle = 13'd2349;
            7'd30: triangle = 13'd2415;
            7'd31: triangle = 13'd2480;
            7'd32: triangle = 13'd2544;
            7'd33: triangle = 13'd2607;
            7'd34: triangle = 13'd2669;
            7'd35: triangle = 13'd2730;
            7'd36: triangle = 13'd2790;
            7'd37: triangle = 13'd2849;
            7'd38: triangle = 13'd2907;
            7'd39: triangle = 13'd2964;
            7'd40: triangle = 13'd3020;
            7'd41: triangle = 13'd3075;
            7'd42: triangle = 13'd3129;
            7'd43: triangle = 13'd3182;
            7'd44: triangle = 13'd3234;
            7'd45: triangle = 13'd3285;
            7'd46: triangle = 13'd3335;
            7'd47: triangle = 13'd3384;
            7'd48: triangle = 13'd3432;
            7'd49: triangle = 13'd3479;
            7'd50: triangle = 13'd3525;
            7'd51: triangle = 13'd3570;
            7'd52: triangle = 13'd3614;
            7'd53: triangle = 13'd3657;
            7'd54: triangle = 13'd3699;
            7'd55: triangle = 13'd3740;
            7'd56: triangle = 13'd3780;
            7'd57: triangle = 13'd3819;
            7'd58: triangle = 13'd3857;
            7'd59: triangle = 13'd3894;
            7'd60: triangle = 13'd3930;
            7'd61: triangle = 13'd3965;
            7'd62: triangle = 13'd3999;
            7'd63: triangle = 13'd4032;
            7'd64: triangle = 13'd4064;
            7'd65: triangle = 13'd4095;
            7'd66: triangle = 13'd4125;
            7'd67: triangle = 13'd4154;
            7'd68: triangle = 13'd4182;
            7'd69: triangle = 13'd4209;
            7'd70: triangle = 13'd4235;
            7'd71: triangle = 13'd4260;
            7'd72: triangle = 13'd4284;
            7'd73: triangle = 13'd4307;
            7'd74: triangle = 13'd4329;
            7'd75: triangle = 13'd4350;
            7'd76: triangle = 13'd4370;
            7'd77: triangle = 13'd4389;
            7'd78: triangle = 13'd4407;
            7'd79: triangle = 13'd4424;
            7'd80: triangle = 13'd4440;
            7'd81: triangle = 13'd4455;
            7'd82: triangle = 13'd4469;
            7'd83: triangle = 13'd4482;
            7'd84: triangle = 13'd4494;
            7'd85: triangle = 13'd4505;
            7'd86: triangle = 13'd4515;
            7'd87: triangle = 13'd4524;
            7'd88: triangle = 13'd4532;
            7'd89: triangle = 13'd4539;
            7'd90: triangle = 13'd4545;
            7'd91: triangle = 13'd4550;
            7'd92: triangle = 13'd4554;
            7'd93: triangle = 13'd4557;
            7'd94: triangle = 13'd4559;
            7'd95: triangle = 13'd4560;
            default: triangle = 13'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Base I*T(c) + 3c and last slot I*(95-c) + 2
    // ------------------------------------------------------------------------

    // Only I = 0, 1, 2 and 4 pass the configuration check, so I is a shift.
    wire        by1;
    wire        by2;
    wire        by4;
    wire [14:0] scaled_triangle;
    wire [8:0]  class_times3;
    wire [6:0]  remaining;
    wire [8:0]  scaled_delay;

    assign by1 = (cfg_ilen == 4'd1);
    assign by2 = (cfg_ilen == 4'd2);
    assign by4 = (cfg_ilen == 4'd4);

    assign scaled_triangle = by4 ? {triangle, 2'b00} :
                             by2 ? {1'b0, triangle, 1'b0} :
                             by1 ? {2'b00, triangle} : 15'd0;
    assign class_times3    = {1'b0, class_index, 1'b0} + {2'b00, class_index};
    assign remaining       = 7'd95 - class_index;
    assign scaled_delay    = by4 ? {remaining, 2'b00} :
                             by2 ? {1'b0, remaining, 1'b0} :
                             by1 ? {2'b00, remaining} : 9'd0;

    assign base      = scaled_triangle + {6'd0, class_times3};
    assign last_slot = scaled_delay + 9'd2;

endmodule
