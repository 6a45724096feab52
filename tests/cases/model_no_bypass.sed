# ===========================================================================
# model_no_bypass.sed -- drops the successor bypass of the model
# ===========================================================================
s/if held_at_start == 1:/if held_at_start == -1:/
