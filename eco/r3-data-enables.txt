# Registers that the RTL loads in more cycles than they change in, on the sustained workload
mpcpdu_builder.v build_word
stamper.v word_aligned
stamper.v sum_asymmetry
stamper.v in_claim_load
stamper.v taken_tod_sec
stamper.v word_count
grant_store.v held
queue_reader.v write_first
queue_reader.v write_second
queue_reader.v head_bytes
framer.v second_select_fcs
framer.v third_select_fcs
framer.v second_fixed
framer.v third_fixed
time_base.v mpcp_low_plus
time_base.v mpcp_high_plus
time_base.v top_plus
time_base.v mid_plus
time_base.v sec_plus
