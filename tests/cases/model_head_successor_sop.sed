# ===========================================================================
# model_head_successor_sop.sed -- emptied queue's new head takes successor_sop
# ===========================================================================
s/(queue\.pending, queue\.pending\.starts)/(queue.pending, queue.successor_sop)/
