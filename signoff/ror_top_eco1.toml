include = ["signoff/ror_top.limits.toml", "signoff/ror_top.common.toml"]
design = "eco/design.json"
patience = 3

# ECO 1 (an AXI read of RING_POP removes nothing) on the routed database of the e0ee5ec layout, with
# the patched RTL and bench that make copies to build/ror_top_eco1/src
[vars]
layout = "ror_top_eco1"

[files]
synth = "build/$layout/synth/ror_top.v"
def = "build/$layout/finish/ror_top.def"
gds = "build/$layout/finish/ror_top.gds"

[[extra_bench]]
top = "ror_tb"
files = ["build/$layout/src/tb/ror_tb_pkg.sv", "build/$layout/src/tb/ror_tb_model.sv", "build/$layout/src/tb/ror_tb_axi.sv",
  "build/$layout/src/tb/ror_tb_stream.sv", "build/$layout/src/tb/ror_tb.sv"]
defines = ["ROR_TB_CAPTURE"]
plusargs = ["+test=capture"]

[frozen]
start = "build/ror_top/finish/ror_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO of two gates in free sites beside their load, routed incrementally on the signed-off layout"
