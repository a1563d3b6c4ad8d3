# ===========================================================================
# delay_lag_valid.sed : lag_valid one core_clk cycle late
# ===========================================================================

s/^\( *lag_valid *<= *\)result_valid;/\1result_valid_late;/

/^ *logic *result_valid;/a\
\    logic result_valid_late;\
\
\    always_ff @(posedge core_clk) begin\
\        result_valid_late <= result_valid;\
\    end
