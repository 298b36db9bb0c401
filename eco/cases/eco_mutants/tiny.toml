# Tiny counter configuration
name = "tiny_counter"
design = "src/design.json"

[[extra_bench]]
top = "tiny_clear_tb"
files = ["src/tb/tiny_clear_tb.sv"]
plusargs = ["+test=clear"]
