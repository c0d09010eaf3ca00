include = "signoff/mec.limits.toml"
design = "design.json"
# the routed design holds 160,000 cells and 220,000 fill and tap instances, so each tool gets three times its default time
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/mec.v"
def = "$build/final/mec.def"
gds = "$build/final/mec.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mec_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mec_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mec_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched and lockup latches inserted after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a chain segment for half a cycle where the chain changes clock or edge"

[[allow]]
what = "constant_output"
names = ["lab_tdata[56]", "lab_tdata[57]", "lab_tdata[58]", "lab_tdata[59]", "lab_tdata[60]", "lab_tdata[61]", "lab_tdata[62]", "lab_tdata[63]", "lab_tdata[120]", "lab_tdata[121]", "lab_tdata[122]", "lab_tdata[123]", "lab_tdata[124]", "lab_tdata[125]", "lab_tdata[126]", "lab_tdata[127]", "lab_tdata[184]", "lab_tdata[185]", "lab_tdata[186]", "lab_tdata[187]", "lab_tdata[188]", "lab_tdata[189]", "lab_tdata[190]", "lab_tdata[191]", "lab_tdata[215]", "lab_tdata[216]", "lab_tdata[217]", "lab_tdata[218]", "lab_tdata[219]", "lab_tdata[220]", "lab_tdata[221]", "lab_tdata[222]", "lab_tdata[223]", "lab_tdata[224]", "lab_tdata[225]", "lab_tdata[226]", "lab_tdata[227]", "lab_tdata[228]", "lab_tdata[229]", "lab_tdata[230]", "lab_tdata[231]", "lab_tdata[232]", "lab_tdata[233]", "lab_tdata[234]", "lab_tdata[235]", "lab_tdata[236]", "lab_tdata[237]", "lab_tdata[238]", "lab_tdata[239]", "lab_tdata[240]", "lab_tdata[241]", "lab_tdata[242]", "lab_tdata[243]", "lab_tdata[244]", "lab_tdata[245]", "lab_tdata[246]", "lab_tdata[247]", "lab_tdata[248]", "lab_tdata[249]", "lab_tdata[250]", "lab_tdata[251]", "lab_tdata[252]", "lab_tdata[253]", "lab_tdata[254]", "lab_tdata[255]"]
reason = "reserved bits of the labeled echo word are driven low, as the interface's labeled echo word layout gives"

[[allow]]
what = "unread_input"
names = ["ahb_hmastlock", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave ignores burst, protection and lock attributes and decodes each beat alone, so htrans[1] alone marks a transfer; no register has a writable bit above 27"

# test modes first: test_mode routes each reset straight from its port, and the tester holds the resets
# steady through shift and capture
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the resets are held inactive by the tester during shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_handshake.request", "u_control.u_config_handshake.acknowledge", "u_control.u_start_handshake.request", "u_control.u_start_handshake.acknowledge", "u_control.u_status_handshake.request", "u_control.u_status_handshake.acknowledge", "u_control.u_registers.enable_request", "u_control.u_tck_bridge.start_request", "u_control.u_tck_bridge.start_acknowledge", "u_control.u_tck_bridge.status_request", "u_control.u_tck_bridge.status_acknowledge"]
reason = "handshake requests and acknowledges, memory test start toggles and the pipeline enable level cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_registers.committed"]
to = ["u_control.u_config_sets.config_0", "u_control.u_config_sets.config_1"]
reason = "the shadow configuration is held stable from the commit request until its acknowledge, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core_status.status"]
to = ["u_control.u_registers.status_seen"]
reason = "status and counters are held stable under the status handshake and captured in the fabric on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_tck_bridge.status_hold"]
to = ["u_control.u_tck_bridge.status_seen"]
reason = "the memory test status is held in the core under the status handshake, which a core reset leaves running, and captured in TCK on its synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.second"]
reason = "two-flop reset synchronizer with asynchronous assertion and synchronous release"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sync.first", "u_fabric_reset_sync.second"]
reason = "two-flop reset synchronizer with asynchronous assertion and synchronous release"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_control.u_tck_bridge.u_core_sync.first", "u_control.u_tck_bridge.u_status_sync.first"]
reason = "the TAP reset reaches the core as a synchronized level, so that the core side of the bridge clears its handshakes"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second", "u_fabric_reset_sync.second"]
reason = "each domain sees the other domain's reset as a level through a two-flop synchronizer and clears its end of the handshakes, except the TCK end of the memory test status, which a core reset leaves running"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n", "trst_n"]
reason = "reset assertion is asynchronous by design: the synchronizer's asynchronous clear passes assertion to the synchronous-reset logic at once, which is held for at least two edges, and the TAP takes trst_n as an asynchronous reset as IEEE 1149.1 requires; release is synchronized, or for trst_n comes with TCK stopped"

# faults of the own checks: each must make its check fail
# one stall cycle more than the frozen RTL shows, in a column that meets the stall rule: the bench's
# regression bars must fail the runs that reach it
[[fault]]
patch = "tests/faults/bench_added_stall.patch"
fails = "bench"

# the accumulator's assertions: a close that no longer waits for a returning fill of its label, and a
# returned fill that finds its destination in the cache's valid bits of the cycle before
[[fault]]
patch = "tests/faults/assert_close_at_return.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/assert_absorb_stale_lookup.patch"
fails = "bench"

[[fault]]
name = "scan_out_swap"
build = "sed -i -f tests/faults/scan_out_swap.sed build/final/mec.v"
command = "make netlist-scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/final/mec.v", "build/final/scan_chains.txt"]

[[fault]]
name = "scan_order_swap"
build = "awk -f tests/faults/scan_order_swap.awk build/final/scan_chains.txt > build/final/scan_chains.swapped && mv build/final/scan_chains.swapped build/final/scan_chains.txt"
command = "make netlist-scan-shift"
says = "SCAN PROBE FAIL"
needs = ["build/final/mec.v", "build/final/scan_chains.txt"]

[[fault]]
name = "reset_x_hresp_netlist"
build = "sed -i -f tests/faults/reset_x_hresp_netlist.sed build/final/mec.v"
command = "make netlist-reset-x"
says = "unknown ahb_hresp"
needs = ["build/final/mec.v"]

[[fault]]
patch = "tests/faults/reset_x_hresp.patch"
command = "make reset-x"
says = "unknown ahb_hresp"

[[fault]]
patch = "tests/faults/mbist_stuck_bit.patch"
command = "make netlist-mbist"
says = "MBIST FAIL"
needs = ["build/final/mec.v"]

[[fault]]
name = "design_figures_slvt"
build = "sed -i -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' build/final/mec.def"
command = "make netlist-figures"
says = "DESIGN FIGURES FAIL"
needs = ["build/final/mec.def", "build/final/mec.v"]

[power]
# sources generated by flow/bumps.py from build/final/mec.def (make bumps)
# bumps on a 48 um array alternate VDD and VSS in a checkerboard from VDD at (24, 24) um,
# and each feeds the M9 straps of its net under its 16 um pad, here at the pad's centre and edges
sources.VDD = [
  ["M9", 29.580, 16.000],
  ["M9", 29.580, 24.000],
  ["M9", 29.580, 32.000],
  ["M9", 23.580, 16.000],
  ["M9", 23.580, 24.000],
  ["M9", 23.580, 32.000],
  ["M9", 17.580, 16.000],
  ["M9", 17.580, 24.000],
  ["M9", 17.580, 32.000],
  ["M9", 125.580, 16.000],
  ["M9", 125.580, 24.000],
  ["M9", 125.580, 32.000],
  ["M9", 119.580, 16.000],
  ["M9", 119.580, 24.000],
  ["M9", 119.580, 32.000],
  ["M9", 113.580, 16.000],
  ["M9", 113.580, 24.000],
  ["M9", 113.580, 32.000],
  ["M9", 77.580, 64.000],
  ["M9", 77.580, 72.000],
  ["M9", 77.580, 80.000],
  ["M9", 71.580, 64.000],
  ["M9", 71.580, 72.000],
  ["M9", 71.580, 80.000],
  ["M9", 65.580, 64.000],
  ["M9", 65.580, 72.000],
  ["M9", 65.580, 80.000],
  ["M9", 173.580, 64.000],
  ["M9", 173.580, 72.000],
  ["M9", 173.580, 80.000],
  ["M9", 167.580, 64.000],
  ["M9", 167.580, 72.000],
  ["M9", 167.580, 80.000],
  ["M9", 161.580, 64.000],
  ["M9", 161.580, 72.000],
  ["M9", 161.580, 80.000],
  ["M9", 29.580, 112.000],
  ["M9", 29.580, 120.000],
  ["M9", 29.580, 128.000],
  ["M9", 23.580, 112.000],
  ["M9", 23.580, 120.000],
  ["M9", 23.580, 128.000],
  ["M9", 17.580, 112.000],
  ["M9", 17.580, 120.000],
  ["M9", 17.580, 128.000],
  ["M9", 125.580, 112.000],
  ["M9", 125.580, 120.000],
  ["M9", 125.580, 128.000],
  ["M9", 119.580, 112.000],
  ["M9", 119.580, 120.000],
  ["M9", 119.580, 128.000],
  ["M9", 113.580, 112.000],
  ["M9", 113.580, 120.000],
  ["M9", 113.580, 128.000],
  ["M9", 77.580, 160.000],
  ["M9", 77.580, 168.000],
  ["M9", 77.580, 176.000],
  ["M9", 71.580, 160.000],
  ["M9", 71.580, 168.000],
  ["M9", 71.580, 176.000],
  ["M9", 65.580, 160.000],
  ["M9", 65.580, 168.000],
  ["M9", 65.580, 176.000],
  ["M9", 173.580, 160.000],
  ["M9", 173.580, 168.000],
  ["M9", 173.580, 176.000],
  ["M9", 167.580, 160.000],
  ["M9", 167.580, 168.000],
  ["M9", 167.580, 176.000],
  ["M9", 161.580, 160.000],
  ["M9", 161.580, 168.000],
  ["M9", 161.580, 176.000],
  ["M9", 29.580, 208.000],
  ["M9", 29.580, 216.000],
  ["M9", 29.580, 224.000],
  ["M9", 23.580, 208.000],
  ["M9", 23.580, 216.000],
  ["M9", 23.580, 224.000],
  ["M9", 17.580, 208.000],
  ["M9", 17.580, 216.000],
  ["M9", 17.580, 224.000],
  ["M9", 125.580, 208.000],
  ["M9", 125.580, 216.000],
  ["M9", 125.580, 224.000],
  ["M9", 119.580, 208.000],
  ["M9", 119.580, 216.000],
  ["M9", 119.580, 224.000],
  ["M9", 113.580, 208.000],
  ["M9", 113.580, 216.000],
  ["M9", 113.580, 224.000],
  ["M9", 77.580, 256.000],
  ["M9", 77.580, 264.000],
  ["M9", 77.580, 272.000],
  ["M9", 71.580, 256.000],
  ["M9", 71.580, 264.000],
  ["M9", 71.580, 272.000],
  ["M9", 65.580, 256.000],
  ["M9", 65.580, 264.000],
  ["M9", 65.580, 272.000],
  ["M9", 173.580, 256.000],
  ["M9", 173.580, 264.000],
  ["M9", 173.580, 272.000],
  ["M9", 167.580, 256.000],
  ["M9", 167.580, 264.000],
  ["M9", 167.580, 272.000],
  ["M9", 161.580, 256.000],
  ["M9", 161.580, 264.000],
  ["M9", 161.580, 272.000],
  ["M9", 29.580, 304.000],
  ["M9", 29.580, 312.000],
  ["M9", 29.580, 320.000],
  ["M9", 23.580, 304.000],
  ["M9", 23.580, 312.000],
  ["M9", 23.580, 320.000],
  ["M9", 17.580, 304.000],
  ["M9", 17.580, 312.000],
  ["M9", 17.580, 320.000],
  ["M9", 125.580, 304.000],
  ["M9", 125.580, 312.000],
  ["M9", 125.580, 320.000],
  ["M9", 119.580, 304.000],
  ["M9", 119.580, 312.000],
  ["M9", 119.580, 320.000],
  ["M9", 113.580, 304.000],
  ["M9", 113.580, 312.000],
  ["M9", 113.580, 320.000],
]
sources.VSS = [
  ["M9", 80.580, 16.000],
  ["M9", 80.580, 24.000],
  ["M9", 80.580, 32.000],
  ["M9", 74.580, 16.000],
  ["M9", 74.580, 24.000],
  ["M9", 74.580, 32.000],
  ["M9", 68.580, 16.000],
  ["M9", 68.580, 24.000],
  ["M9", 68.580, 32.000],
  ["M9", 176.580, 16.000],
  ["M9", 176.580, 24.000],
  ["M9", 176.580, 32.000],
  ["M9", 170.580, 16.000],
  ["M9", 170.580, 24.000],
  ["M9", 170.580, 32.000],
  ["M9", 164.580, 16.000],
  ["M9", 164.580, 24.000],
  ["M9", 164.580, 32.000],
  ["M9", 32.580, 64.000],
  ["M9", 32.580, 72.000],
  ["M9", 32.580, 80.000],
  ["M9", 26.580, 64.000],
  ["M9", 26.580, 72.000],
  ["M9", 26.580, 80.000],
  ["M9", 20.580, 64.000],
  ["M9", 20.580, 72.000],
  ["M9", 20.580, 80.000],
  ["M9", 128.580, 64.000],
  ["M9", 128.580, 72.000],
  ["M9", 128.580, 80.000],
  ["M9", 122.580, 64.000],
  ["M9", 122.580, 72.000],
  ["M9", 122.580, 80.000],
  ["M9", 116.580, 64.000],
  ["M9", 116.580, 72.000],
  ["M9", 116.580, 80.000],
  ["M9", 80.580, 112.000],
  ["M9", 80.580, 120.000],
  ["M9", 80.580, 128.000],
  ["M9", 74.580, 112.000],
  ["M9", 74.580, 120.000],
  ["M9", 74.580, 128.000],
  ["M9", 68.580, 112.000],
  ["M9", 68.580, 120.000],
  ["M9", 68.580, 128.000],
  ["M9", 176.580, 112.000],
  ["M9", 176.580, 120.000],
  ["M9", 176.580, 128.000],
  ["M9", 170.580, 112.000],
  ["M9", 170.580, 120.000],
  ["M9", 170.580, 128.000],
  ["M9", 164.580, 112.000],
  ["M9", 164.580, 120.000],
  ["M9", 164.580, 128.000],
  ["M9", 32.580, 160.000],
  ["M9", 32.580, 168.000],
  ["M9", 32.580, 176.000],
  ["M9", 26.580, 160.000],
  ["M9", 26.580, 168.000],
  ["M9", 26.580, 176.000],
  ["M9", 20.580, 160.000],
  ["M9", 20.580, 168.000],
  ["M9", 20.580, 176.000],
  ["M9", 128.580, 160.000],
  ["M9", 128.580, 168.000],
  ["M9", 128.580, 176.000],
  ["M9", 122.580, 160.000],
  ["M9", 122.580, 168.000],
  ["M9", 122.580, 176.000],
  ["M9", 116.580, 160.000],
  ["M9", 116.580, 168.000],
  ["M9", 116.580, 176.000],
  ["M9", 80.580, 208.000],
  ["M9", 80.580, 216.000],
  ["M9", 80.580, 224.000],
  ["M9", 74.580, 208.000],
  ["M9", 74.580, 216.000],
  ["M9", 74.580, 224.000],
  ["M9", 68.580, 208.000],
  ["M9", 68.580, 216.000],
  ["M9", 68.580, 224.000],
  ["M9", 176.580, 208.000],
  ["M9", 176.580, 216.000],
  ["M9", 176.580, 224.000],
  ["M9", 170.580, 208.000],
  ["M9", 170.580, 216.000],
  ["M9", 170.580, 224.000],
  ["M9", 164.580, 208.000],
  ["M9", 164.580, 216.000],
  ["M9", 164.580, 224.000],
  ["M9", 32.580, 256.000],
  ["M9", 32.580, 264.000],
  ["M9", 32.580, 272.000],
  ["M9", 26.580, 256.000],
  ["M9", 26.580, 264.000],
  ["M9", 26.580, 272.000],
  ["M9", 20.580, 256.000],
  ["M9", 20.580, 264.000],
  ["M9", 20.580, 272.000],
  ["M9", 128.580, 256.000],
  ["M9", 128.580, 264.000],
  ["M9", 128.580, 272.000],
  ["M9", 122.580, 256.000],
  ["M9", 122.580, 264.000],
  ["M9", 122.580, 272.000],
  ["M9", 116.580, 256.000],
  ["M9", 116.580, 264.000],
  ["M9", 116.580, 272.000],
  ["M9", 80.580, 304.000],
  ["M9", 80.580, 312.000],
  ["M9", 80.580, 320.000],
  ["M9", 74.580, 304.000],
  ["M9", 74.580, 312.000],
  ["M9", 74.580, 320.000],
  ["M9", 68.580, 304.000],
  ["M9", 68.580, 312.000],
  ["M9", 68.580, 320.000],
  ["M9", 176.580, 304.000],
  ["M9", 176.580, 312.000],
  ["M9", 176.580, 320.000],
  ["M9", 170.580, 304.000],
  ["M9", 170.580, 312.000],
  ["M9", 170.580, 320.000],
  ["M9", 164.580, 304.000],
  ["M9", 164.580, 312.000],
  ["M9", 164.580, 320.000],
]
