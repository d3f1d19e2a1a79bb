s/<= snap_mask\[j\] ? snap_data/<= (snap_mask[j] \&\& !$test$plusargs("mutant_forward")) ? snap_data/
s/cp_req\.addr\[25:2\] == held_word;/(cp_req.addr[25:2] == held_word || ($test$plusargs("mutant_half") \&\& cp_req.addr[25:3] == held_word[23:1]));/
s/if (refused || bank_hold) sent <= '0;/if (refused || (bank_hold \&\& !$test$plusargs("mutant_no_resend"))) sent <= '0;/
s/if (queue_reset) begin/if (queue_reset || ($test$plusargs("mutant_posted_reset") \&\& rst_core)) begin/
s/SLOT_WAIT:  if (slot_done) /SLOT_WAIT:  if (slot_done || (slot_orphan \&\& $test$plusargs("mutant_orphan_drop"))) /
s/assign store_room = (queued < 3'(SQ_DEPTH));/assign store_room = (queued < 3'(SQ_DEPTH) + 3'($test$plusargs("mutant_room")));/
s/if (snap_mask\[j\] || (capture \&\& !covered\[j\]))/if (snap_mask[j] || (capture \&\& !covered[j] \&\& (load_answer || !$test$plusargs("mutant_cut"))))/
