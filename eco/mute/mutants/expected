# ============================================================================
# expected    Hand mutants of the mute change and the bench's verdict
# ============================================================================

# mutant                          bench
ring_reset_clears                 caught
ring_reset_unmutes_output         caught
write_response_bit6               caught
bank_write_loads_mute             caught
mute_not_reset                    caught
reset_loads_ones                  caught
output_gated_between_strobes      caught
hold_last_word                    caught
valid_dropped                     caught
stage1_off_while_muted            caught
pulses_freeze_while_muted         caught
peak_reads_held_while_muted       caught
table_read_bit6                   caught
delay_32                          caught
delay_48                          caught
delay_24                          caught
delay_20                          caught

# 16 cycles late still meets the strobe bound, so the bench must pass it
delay_16                          passes

# A fault of the bench, not of the design: every write aimed at one phase
bench_one_ring_phase              caught
