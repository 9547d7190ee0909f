# Dequeue valid flop without reset
hold_output_flop deq_valid
