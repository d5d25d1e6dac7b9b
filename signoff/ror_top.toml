include = ["signoff/ror_top.limits.toml", "signoff/ror_top.common.toml"]
design = "design.json"
patience = 3

# the build folders of the layout under judgement and of the synthesized netlist it is proved against,
# build/ror_top unless -D layout=NAME or -D synthesis=NAME names another
[vars]
layout = "ror_top"
synthesis = "ror_top"

[files]
synth = "build/$synthesis/synth/ror_top.v"
def = "build/$layout/finish/ror_top.def"
gds = "build/$layout/finish/ror_top.gds"

# the capture run writes test_mode, which slows every run that shares its build, so it has a build of its own
[[extra_bench]]
top = "ror_tb"
files = ["tb/ror_tb_pkg.sv", "tb/ror_tb_model.sv", "tb/ror_tb_axi.sv", "tb/ror_tb_stream.sv", "tb/ror_tb.sv"]
defines = ["ROR_TB_CAPTURE"]
plusargs = ["+test=capture"]

# release 1.2: power on the sign-off's workload at tt, at most 215 mW (release 1.1: 246.6 mW)
[[goal]]
figure = "power_mw"
max = 215
