# Stannite-NRX sign-off configuration

include = "signoff/nrx.limits.toml"
design = "design.json"

# The clocks check of this layout ran past its time-out on a busy machine (132,000 cells, both modes, three corners).
patience = 2

[files]
synth = "build/flow/synth/nrx.v"
def = "build/flow/final/nrx.def"
gds = "build/flow/final/nrx.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with models that have the LEF's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# inputs that no function reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave starts a transfer on NONSEQ and SEQ alike and ignores IDLE and BUSY, so only HTRANS[1] is read"

[[allow]]
what = "unread_input"
names = ["cmd_data[30]", "cmd_data[31]"]
reason = "bits 31:30 of a command belong to no field and are ignored (interface page, section Commands)"

# clock-domain crossings
[[crossing]]
scheme = "other"
from = ["u_ing.*", "u_regs.*"]
to = ["scan_out"]
reason = "a scan output shows the last flop of its chain and has no function in this mode; it is read only in shift mode, where one clock drives every chain. The chains are stitched by location, so which flop of the clk_mac or clk_fab units ends a chain follows the placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ing.wptr_gray", "u_ing.rptr_gray"]
reason = "Gray-coded pointers of the ingress FIFO, one bit changing a write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_ing.allow_core"]
reason = "level flag from clk_core that lets the stream side accept beats; it changes only around resets and enable writes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "toggle handshake of the register bridge between clk_fab and clk_core; each side changes its level only after it has seen the other's"

[[crossing]]
scheme = "qualified"
from = ["u_regs.word_fab", "u_regs.write_fab", "u_regs.wdata_fab"]
to = ["u_regs.word_core", "u_regs.write_core", "u_regs.wdata_core"]
reason = "the access is held in clk_fab from before the request toggles until the acknowledge returns, and clk_core takes it when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold", "u_regs.error_hold"]
reason = "the response is held in clk_core from before the acknowledge toggles until the next request, and clk_fab takes it when the synchronized acknowledge matches the request"

[[crossing]]
scheme = "qualified"
from = ["u_ing.side"]
reason = "sideband words of the ingress FIFO, read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "other"
from = ["rst_fab_n"]
to = ["u_regs.bridge_awake"]
reason = "release marker of the register bridge: a flop cleared by rst_fab_n that rises at the first clk_fab edge after the release. While the bridge's own reset still synchronizes, the bridge reads it on the next edge to keep an access that the master started at the first edge after the release, which no two-stage synchronizer can tell from a start state in reset. It has one 2,500 ps clk_fab cycle, less the bridge's next-state logic, to settle, against a full cycle for a second stage (design review R44)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mac_n", "rst_fab_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in every domain it reaches"
