include = ["signoff/ror_top.limits.toml", "signoff/ror_top.common.toml"]
design = "design.json"
patience = 3

# the build folder of the layout under judgement, build/ror_top unless -D layout=NAME names another
[vars]
layout = "ror_top"

[files]
synth = "build/$layout/synth/ror_top.v"
def = "build/$layout/finish/ror_top.def"
gds = "build/$layout/finish/ror_top.gds"

# the capture run writes test_mode, which slows every run that shares its build, so it has a build of its own
[[extra_bench]]
top = "ror_tb"
files = ["tb/ror_tb_pkg.sv", "tb/ror_tb_model.sv", "tb/ror_tb_axi.sv", "tb/ror_tb_stream.sv", "tb/ror_tb.sv"]
defines = ["ROR_TB_CAPTURE"]
plusargs = ["+test=capture"]
