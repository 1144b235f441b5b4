include = "signoff/dvt_chip.limits.toml"
design = "design.json"

[files]
synth = "build/syn/dvt_chip.v"
def = "build/route/final.def"
gds = "build/route/dvt_chip.gds"

# the kit's main rules, its extra rules and density after fill
[decks]
density = true

# the pad ring's cells and the kit's two-port memories come from the platform's views
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# pads need their Liberty at every corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

[[timing.macro_pin]]
name = ["u_pad_pa_ready/pad", "u_pad_pb_data_*/pad", "u_pad_pb_par/pad", "u_pad_pb_valid/pad", "u_pad_pc_ready/pad",
        "u_pad_pd_data_*/pad", "u_pad_pd_valid/pad", "u_pad_pd_sob/pad", "u_pad_jtag_tdo/pad"]
reason = "the output pads' Liberty limits (2.6 pF) lie below the 10 pF board load of the specification, while their delay tables reach 30 pF"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops, chains and lockup latches are added on the placed database; the chains reach pb_data[7:0] only in test_mode"

# crossings; in shift and capture the pad resets are timed inputs, so the reset entry covers the functional modes
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_b_ctrl.wr_gray", "u_core.u_fifo_b_ctrl.rd_gray", "u_core.u_fifo_c_ctrl.wr_gray", "u_core.u_fifo_c_ctrl.rd_gray"]
reason = "FIFO pointers in Gray code, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_seg_in_xfer.filled", "u_core.u_seg_in_xfer.held", "u_core.u_seg_in_xfer.older", "u_core.u_seg_out_xfer.filled", "u_core.u_seg_out_xfer.held", "u_core.u_seg_out_xfer.older", "u_core.u_seg_in_xfer.done_kept", "u_core.u_seg_out_xfer.done_kept"]
reason = "segment slot hand-over flags, each held until the other side answers; both hand-overs send their kept commit flags, which cover done"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.cmd_req", "u_core.u_tap.status_req", "u_core.u_status_regs.cmd_ack", "u_core.u_status_regs.status_ack", "u_core.u_status_regs.port_a_toggle", "u_core.u_status_regs.parity_toggle"]
reason = "request and acknowledge levels and event toggles of the TAP and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rst_ctrl.core_request", "u_core.u_rst_ctrl.core_ack", "u_core.u_rst_ctrl.io_request", "u_core.u_rst_ctrl.io_ack", "u_core.u_mbist.busy"]
reason = "a reset of one domain is held until the other domain acknowledges it, and the BIST hold stays on for a whole run"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_mux_*.core_selected", "u_core.u_clk_mux_*.io_enable", "u_core.u_mbist.clock_select"]
reason = "select and enables of the glitch-free memory clock muxes; each half waits for the other to be off"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_status_regs.status_data", "u_core.u_tap.cmd_start", "u_core.u_tap.cmd_stop"]
reason = "words held stable from request to acknowledge of their handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_sync.slot_config"]
reason = "each input slot's copy of the configuration is written at the slot's commit, with its filled flag, and read on core_clk only while the decoder holds the slot, so it is stable from before the flag has crossed until the slot is released"

[[crossing]]
scheme = "static"
from = ["u_core.u_mbist.bist_*", "u_core.u_seg_in.a_rdata", "u_core.u_seg_out.b_rdata", "u_core.u_fifo_b.b_rdata", "u_core.u_fifo_c.a_rdata"]
modes = ["func", "jtag", "shift", "capture"]
reason = "outside the mbist mode the io-side memory ports run on io_clk, their BIST pins are ignored while BIST_EN is low and the BIST compare is idle"

[[crossing]]
scheme = "static"
from = ["u_core.u_port_d_tx.*", "u_core.u_fifo_b_ctrl.*", "u_core.u_port_c_rx.*", "u_core.u_deframer.*", "u_core.u_fifo_c_ctrl.*", "u_core.u_rst_ctrl.u_io_datapath_rst_sync.release_stage2", "u_core.u_seg_out.b_rdata", "u_core.u_fifo_b.b_rdata"]
modes = ["mbist"]
reason = "BIST holds the io datapath in reset, every functional memory enable low, from an io_clk cycle before the muxes leave io_clk until after they are back"

# in mbist the case analysis shuts the io gates of the clock muxes, so the io datapath reset is held on
[[crossing]]
scheme = "static"
from = ["io_rst_n"]
to = ["u_core.u_rst_ctrl.u_io_datapath_rst_sync.release_stage1", "u_core.u_rst_ctrl.u_io_datapath_rst_sync.release_stage2"]
modes = ["mbist"]
reason = "while BIST runs the io datapath reset is held on until every memory clock mux is back on io_clk; io_rst_n only adds to that hold"

# in test mode the crossing resets' synchronizers are bypassed, as every reset synchronizer is
[[crossing]]
scheme = "other"
from = ["core_rst_n", "io_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the crossing reset of each side (the two pads together) and the io pad reset of the core's encode settings pass their synchronizers' bypass muxes, and the tester holds both pads during shift and capture"

[[crossing]]
scheme = "reset"
from = ["u_core.u_rst_ctrl.u_io_rst_sync.release_stage2"]
modes = ["func", "mbist", "jtag"]
reason = "the io pad reset reaches core_clk only through the two stages of its own synchronizer there, which reset the core's encode settings"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "io_rst_n"]
modes = ["func", "mbist", "jtag"]
gated_by = ["u_core.u_mbist.busy", "u_core.u_rst_ctrl.u_sync_bist_hold.data_out", "u_core.u_rst_ctrl.u_sync_bist_hold_crossing.data_out", "u_core.u_clk_mux_*.io_enable"]
reason = "asserted at once, released through two stages in the own domain; the datapath resets are also held by BIST's busy flag, on io_clk through its synchronizer and until every memory clock mux is back on io_clk; the crossing resets are asserted while both pads are low and held by BIST's busy flag, on io_clk through a synchronizer of their own"


[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# lockup latches of the scan stitch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock tree to the other"

# hand-off files committed with their generators: the TAP sequences (make tap) and the pin list (make pins)
[[rebuilt]]
committed = "tap/*.svf"
built = "build/views/tap/*.svf"

[[rebuilt]]
committed = "doc/pins.csv"
built = "build/views/pins.csv"

# the changed rules' outcomes of release 1.0, the output slot-order mutant, release 1.1's decoder, release 2.0's
# pair-by-pair configuration and resets of one domain, and release 2.1's reset losses, each planted in a copy; the
# chip bench must fail on each
[[fault]]
patch = "tests/faults/io_enable_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cmd_ack_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_order_older.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/decoder_overrun_1_1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/config_pairwise.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fifo_b_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_out_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/seg_in_io_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fifo_c_abort_io_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/coef_banks_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/decoder_count_twice.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/err_toggle_io_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/expand_header_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_d_offer_io_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/port_c_queue_io_reset.patch"
fails = "bench"
