// ===========================================================================
// sb_twiddle_rom.sv : 2048-point cosine and sine table
// ===========================================================================

module sb_twiddle_rom (
    input  logic               clk,
    input  logic [10:0]        index,
    input  logic               conjugate,
    output logic signed [15:0] cosine,
    output logic signed [15:0] sine
);

    // Octant table
    // Row j holds floor(16384 cos(2 pi j / 2048) + 0.5) and the same for
    // 512 - j, and the other seven octants follow by exchange and negation.
    // Folding is exact because no point of the circle lies within 0.0004 of
    // a rounding boundary.
    function automatic logic [29:0] octant_entry(input logic [8:0] row);
        logic [29:0] entry;
        case (row)
            9'd0   : entry = {15'd16384, 15'd0    };
            9'd1   : entry = {15'd16384, 15'd50   };
            9'd2   : entry = {15'd16384, 15'd101  };
            9'd3   : entry = {15'd16383, 15'd151  };
            9'd4   : entry = {15'd16383, 15'd201  };
            9'd5   : entry = {15'd16382, 15'd251  };
            9'd6   : entry = {15'd16381, 15'd302  };
            9'd7   : entry = {15'd16380, 15'd352  };
            9'd8   : entry = {15'd16379, 15'd402  };
            9'd9   : entry = {15'd16378, 15'd452  };
            9'd10  : entry = {15'd16376, 15'd503  };
            9'd11  : entry = {15'd16375, 15'd553  };
            9'd12  : entry = {15'd16373, 15'd603  };
            9'd13  : entry = {15'd16371, 15'd653  };
            9'd14  : entry = {15'd16369, 15'd704  };
            9'd15  : entry = {15'd16367, 15'd754  };
            9'd16  : entry = {15'd16364, 15'd804  };
            9'd17  : entry = {15'd16362, 15'd854  };
            9'd18  : entry = {15'd16359, 15'd904  };
            9'd19  : entry = {15'd16356, 15'd955  };
            9'd20  : entry = {15'd16353, 15'd1005 };
            9'd21  : entry = {15'd16350, 15'd1055 };
            9'd22  : entry = {15'd16347, 15'd1105 };
            9'd23  : entry = {15'd16343, 15'd1155 };
            9'd24  : entry = {15'd16340, 15'd1205 };
            9'd25  : entry = {15'd16336, 15'd1255 };
            9'd26  : entry = {15'd16332, 15'd1306 };
            9'd27  : entry = {15'd16328, 15'd1356 };
            9'd28  : entry = {15'd16324, 15'd1406 };
            9'd29  : entry = {15'd16319, 15'd1456 };
            9'd30  : entry = {15'd16315, 15'd1506 };
            9'd31  : entry = {15'd16310, 15'd1556 };
            9'd32  : entry = {15'd16305, 15'd1606 };
            9'd33  : entry = {15'd16300, 15'd1656 };
            9'd34  : entry = {15'd16295, 15'd1706 };
            9'd35  : entry = {15'd16290, 15'd1756 };
            9'd36  : entry = {15'd16284, 15'd1806 };
            9'd37  : entry = {15'd16279, 15'd1856 };
            9'd38  : entry = {15'd16273, 15'd1906 };
            9'd39  : entry = {15'd16267, 15'd1956 };
            9'd40  : entry = {15'd16261, 15'd2006 };
            9'd41  : entry = {15'd16255, 15'd2055 };
            9'd42  : entry = {15'd16248, 15'd2105 };
            9'd43  : entry = {15'd16242, 15'd2155 };
            9'd44  : entry = {15'd16235, 15'd2205 };
            9'd45  : entry = {15'd16228, 15'd2255 };
            9'd46  : entry = {15'd16221, 15'd2305 };
            9'd47  : entry = {15'd16214, 15'd2354 };
            9'd48  : entry = {15'd16207, 15'd2404 };
            9'd49  : entry = {15'd16199, 15'd2454 };
            9'd50  : entry = {15'd16192, 15'd2503 };
            9'd51  : entry = {15'd16184, 15'd2553 };
            9'd52  : entry = {15'd16176, 15'd2603 };
            9'd53  : entry = {15'd16168, 15'd2652 };
            9'd54  : entry = {15'd16160, 15'd2702 };
            9'd55  : entry = {15'd16151, 15'd2752 };
            9'd56  : entry = {15'd16143, 15'd2801 };
            9'd57  : entry = {15'd16134, 15'd2851 };
            9'd58  : entry = {15'd16125, 15'd2900 };
            9'd59  : entry = {15'd16116, 15'd2949 };
            9'd60  : entry = {15'd16107, 15'd2999 };
            9'd61  : entry = {15'd16098, 15'd3048 };
            9'd62  : entry = {15'd16088, 15'd3098 };
            9'd63  : entry = {15'd16079, 15'd3147 };
            9'd64  : entry = {15'd16069, 15'd3196 };
            9'd65  : entry = {15'd16059, 15'd3246 };
            9'd66  : entry = {15'd16049, 15'd3295 };
            9'd67  : entry = {15'd16039, 15'd3344 };
            9'd68  : entry = {15'd16029, 15'd3393 };
            9'd69  : entry = {15'd16018, 15'd3442 };
            9'd70  : entry = {15'd16008, 15'd3492 };
            9'd71  : entry = {15'd15997, 15'd3541 };
            9'd72  : entry = {15'd15986, 15'd3590 };
            9'd73  : entry = {15'd15975, 15'd3639 };
            9'd74  : entry = {15'd15964, 15'd3688 };
            9'd75  : entry = {15'd15952, 15'd3737 };
            9'd76  : entry = {15'd15941, 15'd3786 };
            9'd77  : entry = {15'd15929, 15'd3835 };
            9'd78  : entry = {15'd15917, 15'd3883 };
            9'd79  : entry = {15'd15905, 15'd3932 };
            9'd80  : entry = {15'd15893, 15'd3981 };
            9'd81  : entry = {15'd15881, 15'd4030 };
            9'd82  : entry = {15'd15868, 15'd4078 };
            9'd83  : entry = {15'd15856, 15'd4127 };
            9'd84  : entry = {15'd15843, 15'd4176 };
            9'd85  : entry = {15'd15830, 15'd4224 };
            9'd86  : entry = {15'd15817, 15'd4273 };
            9'd87  : entry = {15'd15804, 15'd4321 };
            9'd88  : entry = {15'd15791, 15'd4370 };
            9'd89  : entry = {15'd15777, 15'd4418 };
            9'd90  : entry = {15'd15763, 15'd4467 };
            9'd91  : entry = {15'd15750, 15'd4515 };
            9'd92  : entry = {15'd15736, 15'd4563 };
            9'd93  : entry = {15'd15722, 15'd4612 };
            9'd94  : entry = {15'd15707, 15'd4660 };
            9'd95  : entry = {15'd15693, 15'd4708 };
            9'd96  : entry = {15'd15679, 15'd4756 };
            9'd97  : entry = {15'd15664, 15'd4804 };
            9'd98  : entry = {15'd15649, 15'd4852 };
            9'd99  : entry = {15'd15634, 15'd4900 };
            9'd100 : entry = {15'd15619, 15'd4948 };
            9'd101 : entry = {15'd15604, 15'd4996 };
            9'd102 : entry = {15'd15588, 15'd5044 };
            9'd103 : entry = {15'd15573, 15'd5092 };
            9'd104 : entry = {15'd15557, 15'd5139 };
            9'd105 : entry = {15'd15541, 15'd5187 };
            9'd106 : entry = {15'd15525, 15'd5235 };
            9'd107 : entry = {15'd15509, 15'd5282 };
            9'd108 : entry = {15'd15493, 15'd5330 };
            9'd109 : entry = {15'd15476, 15'd5377 };
            9'd110 : entry = {15'd15460, 15'd5425 };
            9'd111 : entry = {15'd15443, 15'd5472 };
            9'd112 : entry = {15'd15426, 15'd5520 };
            9'd113 : entry = {15'd15409, 15'd5567 };
            9'd114 : entry = {15'd15392, 15'd5614 };
            9'd115 : entry = {15'd15375, 15'd5661 };
            9'd116 : entry = {15'd15357, 15'd5708 };
            9'd117 : entry = {15'd15340, 15'd5756 };
            9'd118 : entry = {15'd15322, 15'd5803 };
            9'd119 : entry = {15'd15304, 15'd5850 };
            9'd120 : entry = {15'd15286, 15'd5897 };
            9'd121 : entry = {15'd15268, 15'd5943 };
            9'd122 : entry = {15'd15250, 15'd5990 };
            9'd123 : entry = {15'd15231, 15'd6037 };
            9'd124 : entry = {15'd15213, 15'd6084 };
            9'd125 : entry = {15'd15194, 15'd6130 };
            9'd126 : entry = {15'd15175, 15'd6177 };
            9'd127 : entry = {15'd15156, 15'd6223 };
            9'd128 : entry = {15'd15137, 15'd6270 };
            9'd129 : entry = {15'd15118, 15'd6316 };
            9'd130 : entry = {15'd15098, 15'd6363 };
            9'd131 : entry = {15'd15078, 15'd6409 };
            9'd132 : entry = {15'd15059, 15'd6455 };
            9'd133 : entry = {15'd15039, 15'd6501 };
            9'd134 : entry = {15'd15019, 15'd6547 };
            9'd135 : entry = {15'd14999, 15'd6593 };
            9'd136 : entry = {15'd14978, 15'd6639 };
            9'd137 : entry = {15'd14958, 15'd6685 };
            9'd138 : entry = {15'd14937, 15'd6731 };
            9'd139 : entry = {15'd14917, 15'd6777 };
            9'd140 : entry = {15'd14896, 15'd6823 };
            9'd141 : entry = {15'd14875, 15'd6868 };
            9'd142 : entry = {15'd14854, 15'd6914 };
            9'd143 : entry = {15'd14832, 15'd6960 };
            9'd144 : entry = {15'd14811, 15'd7005 };
            9'd145 : entry = {15'd14789, 15'd7050 };
            9'd146 : entry = {15'd14768, 15'd7096 };
            9'd147 : entry = {15'd14746, 15'd7141 };
            9'd148 : entry = {15'd14724, 15'd7186 };
            9'd149 : entry = {15'd14702, 15'd7231 };
            9'd150 : entry = {15'd14680, 15'd7276 };
            9'd151 : entry = {15'd14657, 15'd7321 };
            9'd152 : entry = {15'd14635, 15'd7366 };
            9'd153 : entry = {15'd14612, 15'd7411 };
            9'd154 : entry = {15'd14589, 15'd7456 };
            9'd155 : entry = {15'd14566, 15'd7501 };
            9'd156 : entry = {15'd14543, 15'd7545 };
            9'd157 : entry = {15'd14520, 15'd7590 };
            9'd158 : entry = {15'd14497, 15'd7635 };
            9'd159 : entry = {15'd14473, 15'd7679 };
            9'd160 : entry = {15'd14449, 15'd7723 };
            9'd161 : entry = {15'd14426, 15'd7768 };
            9'd162 : entry = {15'd14402, 15'd7812 };
            9'd163 : entry = {15'd14378, 15'd7856 };
            9'd164 : entry = {15'd14354, 15'd7900 };
            9'd165 : entry = {15'd14329, 15'd7944 };
            9'd166 : entry = {15'd14305, 15'd7988 };
            9'd167 : entry = {15'd14280, 15'd8032 };
            9'd168 : entry = {15'd14256, 15'd8076 };
            9'd169 : entry = {15'd14231, 15'd8119 };
            9'd170 : entry = {15'd14206, 15'd8163 };
            9'd171 : entry = {15'd14181, 15'd8207 };
            9'd172 : entry = {15'd14155, 15'd8250 };
            9'd173 : entry = {15'd14130, 15'd8293 };
            9'd174 : entry = {15'd14104, 15'd8337 };
            9'd175 : entry = {15'd14079, 15'd8380 };
            9'd176 : entry = {15'd14053, 15'd8423 };
            9'd177 : entry = {15'd14027, 15'd8466 };
            9'd178 : entry = {15'd14001, 15'd8509 };
            9'd179 : entry = {15'd13975, 15'd8552 };
            9'd180 : entry = {15'd13949, 15'd8595 };
            9'd181 : entry = {15'd13922, 15'd8638 };
            9'd182 : entry = {15'd13896, 15'd8680 };
            9'd183 : entry = {15'd13869, 15'd8723 };
            9'd184 : entry = {15'd13842, 15'd8765 };
            9'd185 : entry = {15'd13815, 15'd8808 };
            9'd186 : entry = {15'd13788, 15'd8850 };
            9'd187 : entry = {15'd13761, 15'd8892 };
            9'd188 : entry = {15'd13733, 15'd8935 };
            9'd189 : entry = {15'd13706, 15'd8977 };
            9'd190 : entry = {15'd13678, 15'd9019 };
            9'd191 : entry = {15'd13651, 15'd9061 };
            9'd192 : entry = {15'd13623, 15'd9102 };
            9'd193 : entry = {15'd13595, 15'd9144 };
            9'd194 : entry = {15'd13567, 15'd9186 };
            9'd195 : entry = {15'd13538, 15'd9227 };
            9'd196 : entry = {15'd13510, 15'd9269 };
            9'd197 : entry = {15'd13482, 15'd9310 };
            9'd198 : entry = {15'd13453, 15'd9352 };
            9'd199 : entry = {15'd13424, 15'd9393 };
            9'd200 : entry = {15'd13395, 15'd9434 };
            9'd201 : entry = {15'd13366, 15'd9475 };
            9'd202 : entry = {15'd13337, 15'd9516 };
            9'd203 : entry = {15'd13308, 15'd9557 };
            9'd204 : entry = {15'd13279, 15'd9598 };
            9'd205 : entry = {15'd13249, 15'd9638 };
            9'd206 : entry = {15'd13219, 15'd9679 };
            9'd207 : entry = {15'd13190, 15'd9720 };
            9'd208 : entry = {15'd13160, 15'd9760 };
            9'd209 : entry = {15'd13130, 15'd9800 };
            9'd210 : entry = {15'd13100, 15'd9841 };
            9'd211 : entry = {15'd13069, 15'd9881 };
            9'd212 : entry = {15'd13039, 15'd9921 };
            9'd213 : entry = {15'd13008, 15'd9961 };
            9'd214 : entry = {15'd12978, 15'd10001};
            9'd215 : entry = {15'd12947, 15'd10040};
            9'd216 : entry = {15'd12916, 15'd10080};
            9'd217 : entry = {15'd12885, 15'd10120};
            9'd218 : entry = {15'd12854, 15'd10159};
            9'd219 : entry = {15'd12823, 15'd10198};
            9'd220 : entry = {15'd12792, 15'd10238};
            9'd221 : entry = {15'd12760, 15'd10277};
            9'd222 : entry = {15'd12729, 15'd10316};
            9'd223 : entry = {15'd12697, 15'd10355};
            9'd224 : entry = {15'd12665, 15'd10394};
            9'd225 : entry = {15'd12633, 15'd10433};
            9'd226 : entry = {15'd12601, 15'd10471};
            9'd227 : entry = {15'd12569, 15'd10510};
            9'd228 : entry = {15'd12537, 15'd10549};
            9'd229 : entry = {15'd12504, 15'd10587};
            9'd230 : entry = {15'd12472, 15'd10625};
            9'd231 : entry = {15'd12439, 15'd10663};
            9'd232 : entry = {15'd12406, 15'd10702};
            9'd233 : entry = {15'd12373, 15'd10740};
            9'd234 : entry = {15'd12340, 15'd10778};
            9'd235 : entry = {15'd12307, 15'd10815};
            9'd236 : entry = {15'd12274, 15'd10853};
            9'd237 : entry = {15'd12240, 15'd10891};
            9'd238 : entry = {15'd12207, 15'd10928};
            9'd239 : entry = {15'd12173, 15'd10966};
            9'd240 : entry = {15'd12140, 15'd11003};
            9'd241 : entry = {15'd12106, 15'd11040};
            9'd242 : entry = {15'd12072, 15'd11077};
            9'd243 : entry = {15'd12038, 15'd11114};
            9'd244 : entry = {15'd12004, 15'd11151};
            9'd245 : entry = {15'd11970, 15'd11188};
            9'd246 : entry = {15'd11935, 15'd11224};
            9'd247 : entry = {15'd11901, 15'd11261};
            9'd248 : entry = {15'd11866, 15'd11297};
            9'd249 : entry = {15'd11831, 15'd11334};
            9'd250 : entry = {15'd11797, 15'd11370};
            9'd251 : entry = {15'd11762, 15'd11406};
            9'd252 : entry = {15'd11727, 15'd11442};
            9'd253 : entry = {15'd11691, 15'd11478};
            9'd254 : entry = {15'd11656, 15'd11514};
            9'd255 : entry = {15'd11621, 15'd11550};
            9'd256 : entry = {15'd11585, 15'd11585};
            default : entry = '0;
        endcase
        return entry;
    endfunction

    // Octant folding
    logic [1:0] quadrant;
    logic [8:0] residue;
    logic [8:0] row;
    logic       exchange;

    assign quadrant = index[10:9];
    assign residue  = index[8:0];
    assign exchange = (residue > 9'd256);
    assign row      = exchange ? (9'd0 - residue) : residue;

    logic [1:0] quadrant_r;
    logic [8:0] row_r;
    logic       exchange_r;
    logic       conjugate_r;

    always_ff @(posedge clk) begin
        quadrant_r  <= quadrant;
        row_r       <= row;
        exchange_r  <= exchange;
        conjugate_r <= conjugate;
    end

    // Table lookup
    logic [29:0] entry;
    logic [15:0] first;
    logic [15:0] second;

    assign entry  = octant_entry(row_r);
    assign first  = {1'b0, exchange_r ? entry[14:0]  : entry[29:15]};
    assign second = {1'b0, exchange_r ? entry[29:15] : entry[14:0]};

    // Quadrant signs, the conjugate turning the sine
    logic [15:0] cosine_part;
    logic [15:0] sine_part;
    logic        cosine_negative;
    logic        sine_negative;

    assign cosine_part     = quadrant_r[0] ? second : first;
    assign sine_part       = quadrant_r[0] ? first : second;
    assign cosine_negative = quadrant_r[0] ^ quadrant_r[1];
    assign sine_negative   = quadrant_r[1] ^ conjugate_r;

    always_ff @(posedge clk) begin
        cosine <= cosine_negative ? -cosine_part : cosine_part;
        sine   <= sine_negative ? -sine_part : sine_part;
    end

endmodule
