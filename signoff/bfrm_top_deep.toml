# ============================================================================
# bfrm_top_deep.toml : sign-off of the deep-deskew top level
# ============================================================================

include = "signoff/bfrm_top_deep.limits.toml"
design  = "designs/bfrm_top_deep.json"

[vars]
partition_views = "build/bfrm_lane_pair/abstract"

[files]
synth = "build/bfrm_top_deep/synth.v"
def   = "build/bfrm_top_deep/final.def"
gds   = "build/bfrm_top_deep/final.gds"

# ----------------------------------------------------------------------------
# Goals of the derivative (specification, section 16)
# ----------------------------------------------------------------------------

# The top's own cells: release 1.5 placed 1,912.8 um2; the deeper deskew adds
# one address bit to each writer and the reader and a wider window count
[[goal]]
figure = "cell_area_um2"
max    = 1970

# Power of the top's own cells on the workload, the SRAMs' fixed figure
# taken off: release 1.5 drew 92.771 - 86.949 = 5.822 mW
[[goal]]
figure = "own_cells_power_mw"
value  = "power_mw - macro_power_mw"
max    = 6.11

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func/bfrm_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift/bfrm_top.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan ports, idle in this mode; the budget keeps the stitched chains timed
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Reset synchronizers are bypassed by scan_mode in shift, and the tester
# drives the resets there, so that mode takes the reset ports on reason.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "hresetn"]
reason = "shift bypasses every reset synchronizer; the tester holds the resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_if.u_cfg_hclk.request*", "u_host_if.u_cfg_core.acknowledge*"]
reason = "four-phase request and acknowledge of the configuration"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_if.u_sts_hclk.request*", "u_host_if.u_sts_core.acknowledge*"]
reason = "four-phase request and acknowledge of the status snapshot"

[[crossing]]
scheme = "qualified"
from   = ["u_host_if.u_cfg_hclk.hold_*"]
reason = "configuration holding register, stable while the synchronized request is high"

# The snapshot includes the held LOF bit, which the status copy cycle takes
# into LOF_SEEN
[[crossing]]
scheme = "qualified"
from   = ["u_host_if.u_sts_core.snap_*"]
reason = "status snapshot, held from its capture until the next request"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "hresetn"]
reason = "asynchronous core and fabric resets, each released by a reset synchronizer of its domain"

# The partitions' reset synchronizers are proved by the partition's own
# sign-off, where these pins are its lane resets and core reset
[[crossing]]
scheme = "other"
from   = ["lane_rst_n_*"]
to     = ["u_lane_pair_*.lane_rst_n_*"]
reason = "lane resets go straight to the partitions, whose sign-off proves their reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["core_rst_sync_n"]
to     = ["u_lane_pair_*.core_rst_n"]
reason = "synchronized core reset; inside the partition only its reset synchronizers take it into the lane clocks"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Runs of the rules mended at the ports (specification, section 15.6), in
# bfrm_top's bench, which the define turns to this top
[[extra_bench]]
top      = "bfrm_top_tb"
files    = ["tb/bfrm_top_tb.sv"]
defines  = { BFRM_TOP_DEEP = "1" }
plusargs = ["+test=lof_lowered", "+test=rowlen_change", "+test=loc_los"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Deskew SRAM, one per lane pair; its model has the Liberty's ports
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

# Lane-pair partition, hardened once and placed eight times
[[macro]]
name = "bfrm_lane_pair"
lef  = "$partition_views/bfrm_lane_pair.lef"
gds  = "build/bfrm_lane_pair/final.gds"
lib  = { slow = "$partition_views/bfrm_lane_pair_ss.lib", typical = "$partition_views/bfrm_lane_pair_tt.lib", fast = "$partition_views/bfrm_lane_pair_ff.lib" }

# AHB inputs that the slave has no use for
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
          "ahb_hwdata[31]"]
reason = "single transfers only, so htrans[0] (SEQ against NONSEQ) changes nothing, and no register is wider than 22 bits"
