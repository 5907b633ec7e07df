# Lira-IMC, flat block
include = "signoff/lira_imc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lira_imc/fix/1_2_yosys.v"
odb = "build/flow/results/asap7/lira_imc/fix/6_final.odb"
gds = "build/flow/results/asap7/lira_imc/fix/6_final.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_r", "u_core_regs.ack", "u_core_regs.irq_r"]
reason = "the register handshake's request and acknowledge toggles and the interrupt level, each into a two-flop imc_sync of the other domain"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.stage2", "u_hrst_sync.stage2"]
reason = "each domain's synchronized reset, seen by the other domain through a two-flop imc_sync (core_rst_seen, fabric_rst_seen), so that a reset of one domain leaves the other working"

[[crossing]]
scheme = "qualified"
from = ["u_regs.addr_r", "u_regs.wdata_r", "u_regs.write_r"]
reason = "the AHB access, held in hclk registers from the request toggle until the acknowledge returns, and taken in the core domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rdata_r", "u_core_regs.error_r"]
reason = "the core's answer, held from the acknowledge toggle until the next request, and taken in the hclk domain on the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock, added by the scan stitch"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "register offsets come from ahb_haddr[7:0] and the fabric selects the block by ahb_hsel; bursts are taken as single accesses, protection is not used, and ahb_htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"
