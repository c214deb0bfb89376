# second copy of u_egress.reset_q in the spare flip-flop of cluster 8_3, on the same
# clock leaf; it takes over one load of the register's output
connect u_spare_8_3_flop0 D net2784
net trial_reset_copy
connect u_spare_8_3_flop0 QN trial_reset_copy
connect u_egress._568_ A trial_reset_copy

# a spare buffer of the same cluster in front of another load of that output
net trial_reset_buffered
connect u_spare_8_3_buf0 A u_egress._137_
connect u_spare_8_3_buf0 Y trial_reset_buffered
connect u_egress._588_ A1 trial_reset_buffered
