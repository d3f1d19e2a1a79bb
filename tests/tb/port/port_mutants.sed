s/<= snap_mask\[j\] ? snap_data/<= (snap_mask[j] \&\& !$test$plusargs("mutant_forward")) ? snap_data/
s/cp_req\.addr\[25:2\] == held_word;/(cp_req.addr[25:2] == held_word || ($test$plusargs("mutant_half") \&\& cp_req.addr[25:3] == held_word[23:1]));/
s/if (refused || bank_hold) sent <= '0;/if (refused || (bank_hold \&\& !$test$plusargs("mutant_no_resend"))) sent <= '0;/
