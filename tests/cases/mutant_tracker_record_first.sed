# ------------------------------------------------------------------
# mutant_tracker_record_first.sed  Record flag loaded when push is low
# ------------------------------------------------------------------
# The flag leaves the record gate, which is closed while push is low, for the free clock of rec_push.
/^ *record_first *<= 1'b0;$/d
/^ *record_first *<= burst_first;$/d
/^ *rec_push *<= 1'b0;$/a\
            record_first <= 1'b0;
/^ *rec_push <= push;$/a\
            if (!push) begin\
                record_first <= burst_first;\
            end
