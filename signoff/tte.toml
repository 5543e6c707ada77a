include = ["signoff/tte.limits.toml", "signoff/tte_power_$variant.toml"]
design = "design.json"
patience = 4

# power workload, by variant: the traffic run
[vars]
variant = "workload"

[files]
synth = "build/tte/1_synth.v"
odb = "build/tte/6_final.odb"
gds = "build/tte/6_final.gds"

# macros with behavioural models: a write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/tte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tte_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tte_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tte_bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tte_tap.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are stitched after global placement"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from core_clk to reg_clk or back; they carry data only while scan_en is high"

[[allow]]
what = "constant_output"
names = ["tx_meta[21]", "tx_meta[22]", "tx_meta[23]"]
reason = "reserved bits of the packet result, driven low as the interface specifies"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "every register is a 32-bit word, so the byte offset of the address is ignored, as the interface specifies"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.tdo"]
reason = "trst_n resets the TAP asynchronously; after its release the TAP is in Test-Logic-Reset, where the falling-edge tdo register loads its reset value again, so a release close to a falling edge of tck cannot change tdo, and the SDC bounds the release to one tck period"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_done", "u_regport.cross_req", "u_regs.cross_ack", "u_tap.mbist_mask", "u_tap.mbist_start"]
reason = "handshake of the register port between reg_clk and core_clk, BIST start and mask from tck and BIST done to tck, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.cross_we", "u_regport.cross_addr", "u_regport.cross_wdata"]
reason = "held from the request until the acknowledge, and taken by core_clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_rdata"]
reason = "held from the acknowledge until the request falls, and taken by reg_clk only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_pass", "u_mbist.g_record[*].status_q"]
reason = "the pass bit and the record copies load only in the core_clk cycle after done is set, and a core reset or a new start leaves them unchanged. The TAP captures them only while its synchronized done is set, two tck edges after done rose at the earliest, so they have been stable for about a tck period by then"

# coverage
[[coverage.exclude]]
module = "tte_frag"
text = ["if (p > 0) begin"]
reason = "no fragment reaches the else arm, because after_fit[0] is always clear and slot 0 therefore takes one of the first two branches"
