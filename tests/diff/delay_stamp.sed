# ===========================================================================
# delay_stamp.sed : trk_stamp one core_clk cycle late
# ===========================================================================

s/^\( *\.trk_stamp *\)(trk_stamp)/\1(trk_stamp_early)/

/^);/a\
\
\    logic [15:0] trk_stamp_early;\
\
\    always_ff @(posedge core_clk or negedge core_rst_n) begin\
\        if (!core_rst_n) begin\
\            trk_stamp <= 16'd0;\
\        end else begin\
\            trk_stamp <= trk_stamp_early;\
\        end\
\    end
