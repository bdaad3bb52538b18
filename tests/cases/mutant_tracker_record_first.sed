# ------------------------------------------------------------------
# mutant_tracker_record_first.sed  Record flag loaded when push is low
# ------------------------------------------------------------------
/^ *record_first *<= burst_first;$/d
/^ *rec_push <= push;$/a\
            if (!push) begin\
                record_first <= burst_first;\
            end
