include = "signoff/hekla_erc-tile128.limits.toml"
name = "hekla_erc-tile128"
design = "derivative/tile128/design.json"
patience = 3

[files]
synth = "build/tile128/synth/hekla_erc.v"
def = "build/tile128/final/hekla_erc.def"
gds = "build/tile128/final/hekla_erc.gds"

# release 4.0: the long-tile derivative, 128 x 128-pixel tiles on six 1024 x 64 macros in a rectangle at 64% utilization
[platform]
lef = ["build/kit_update/lef/sg13g2_tech.lef", "build/kit_update/lef/sg13g2_stdcell.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# no frozen table: the outline, the pins and the placement are new, and the chip takes the new LEF

# the mission's core period, which the constraints take by default
[[mode]]
name = "func"
sdc = ["constraints/hekla_erc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hekla_erc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The kit's extra DRC rules are left out, as for the frozen layout, because on this 2 mm die each
# takes over an hour on one core.
[decks]
extra_rules = false

[power]
workload = "test=workload"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted at once and released through its own two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.cfg_valid", "u_counters.request", "u_counters.acknowledge"]
reason = "four-phase request and acknowledge of the configuration image and the counter snapshot, and the core's image-present flag for STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.image_held"]
to = ["u_config_cdc.cfg_enable", "u_config_cdc.cfg_gate", "u_config_cdc.cfg_threshold", "u_config_cdc.cfg_min_edges"]
reason = "the image is held from before the request rises until the acknowledge returns, and the core loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_counts", "u_counters.snapshot_sync_lost", "u_counters.snapshot_configured"]
to = ["u_apb_regs.counts", "u_apb_regs.sync_lost", "u_apb_regs.configured"]
reason = "the snapshot is held in the clk domain until the next request, and the APB side loads it on the synchronised acknowledge"

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins and stitched into eight chains after the floorplan"

# ports that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most twelve bits wide, so the byte offset and write data bits 31 to 12 are ignored"

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register is wider than 16 bits, so read data bits 31 to 16 are always zero"

# port budgets the specification leaves to the project: scan ports, and every port in shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["pix_*", "map_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
