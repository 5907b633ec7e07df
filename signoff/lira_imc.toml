# Lira-IMC, flat block
include = "signoff/lira_imc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lira_imc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lira_imc/eco2/6_final.odb"
gds = "build/flow/results/asap7/lira_imc/eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hresetn"]
reason = "outside reset pins, each taken through a two-flop synchronizer in its own domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

[[extra_bench]]
top = "mbist_fault_tb"
files = ["tests/mbist_fault_tb.sv"]
plusargs = ["+test=stuck_bits"]
