# Planted stop regression fault
# Count only stored beats in the crossing FIFO's full flag, so a push can pass a full FIFO while beats are
# still in its two write stages, and a beat is overwritten.
s/^\(  assign wr_count = .*\) + (ADDR+2)'(push_stage1) + (ADDR+2)'(push_stage2);/\1;/
