s/count_up\[DONE\] = spec_send & spec_last & (pair_count == 2'd3);/count_up[DONE] = spec_send \& spec_last \& (pair_count == 2'd2);/
