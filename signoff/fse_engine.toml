include = "signoff/fse_engine.limits.toml"
design = "designs/fse_engine.json"
patience = 3                       # 36,000 cells after the tree and repair

[files]
synth = "build/fse_engine/results/asap7/fse_engine/base/1_2_yosys.v"
odb = "build/fse_engine/results/asap7/fse_engine/base/6_final.odb"
gds = "build/fse_engine/results/asap7/fse_engine/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/fse_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fse_engine_shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 0.375]
output_ns = [0.04, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and are stitched into chains after placement, so scan_out is driven by the chains only in the layout"

[power]
macro_mw.fakeram_256x64 = 3.0
