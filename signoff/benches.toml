# Second bench of the block
# Every tag at every source position in transfers that cross a 64-slot block, where the per-tag
# block logic decides when a tag comes back
[[extra_bench]]
top = "doq_straddle_tb"
files = ["tests/doq_straddle_tb.sv"]
plusargs = ["+seed=1"]
