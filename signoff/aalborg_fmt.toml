include = "signoff/aalborg_fmt.limits.toml"
design = "design.json"
# About 150,000 cells and 150,000 fillers on a 3.3 mm die: every tool gets
# four times its usual time.
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# The pad cells' Liberty, beside the kit's cells at each locked corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The kit's SRAM library folder carries this macro's Liberty with the DOUT
# capacitance limit in picofarads; the flow platform's copy gives it in farads.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Test modes: scan data on rl_data and wl_data and the host port against
# test_clk, with the tester's windows.
[[timing.port]]
name = ["rl_data", "host_data", "host_valid", "host_ready"]
modes = ["shift", "capture"]
input_ns = [1.0, 3.0]

[[timing.port]]
name = ["wl_data", "host_data", "host_valid", "host_ready"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.0]

[[timing.macro_pin]]
name = ["g_host_data*.u_pad/pad", "u_pad_host_valid/pad", "u_pad_host_ready/pad", "g_wl_data*.u_pad/pad", "u_pad_wl_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the board's 5 pF load lies above the output pads' Liberty limit and within their delay tables"

# Asynchronous pins. In shift and capture the resets are held inactive.
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_sck", "spi_mosi"]
reason = "the SPI pins are sampled on core_clk through fmt_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n", "rl_rst_n"]
modes = ["func", "mbist"]
reason = "each reset pin asserts asynchronously and releases through fmt_reset_sync in every domain it clears"

# INTERNAL CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.u_xh_host_rst_sync.stage2", "u_core.u_clock_reset.u_xh_core_rst_sync.stage2", "u_core.u_clock_reset.u_xd_lane_rst_sync.stage2"]
to = ["u_core.u_clock_reset.u_host_up_sync.stage1", "u_core.u_host_if.u_port.u_status_sync.stage1", "u_core.u_clock_reset.u_lane_up_sync.stage1"]
reason = "the released crossing reset of each side is sampled as a level by fmt_sync in the other side's clock to give the port-up status"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_if.u_write_fifo.wr_gray", "u_core.u_host_if.u_write_fifo.rd_gray", "u_core.u_host_if.u_read_fifo.wr_gray", "u_core.u_host_if.u_read_fifo.rd_gray"]
reason = "the host FIFO pointers are Gray coded, and each bit passes through fmt_sync into the other side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_if.u_port.write_closed"]
reason = "the host port's write-closed flag is a level from a host_clk flop, passed through fmt_sync into core_clk. It rises one host_clk edge after the last FIFO push, and the fill reads it one core flop behind the synchroniser, so the synchronised write pointer is final by then at any clock ratio"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_if.u_write_fifo.memory", "u_core.u_host_if.u_read_fifo.memory"]
to = ["u_core.u_host_if.u_fill.write_word", "u_core.u_host_if.u_port.host_data_out", "u_core.u_host_if.u_port.slice", "u_core.u_host_if.u_read_fifo.rd_binary", "u_core.u_host_if.u_read_fifo.rd_gray"]
reason = "a FIFO word is read only when the synchronised write pointer shows it written (rd_empty low), and the writer leaves it alone until the synchronised read pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_deskew.fill_q", "u_core.u_deskew.free_q", "u_core.u_deskew.overrun_toggle_q"]
reason = "deskew slot fills, slot releases and lane overruns are toggles, one flop for each slot or lane, and each bit passes through fmt_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.cfg_host_dir", "u_core.u_host_if.write_mode", "u_core.u_mbist.mb_en"]
reason = "host direction, write mode and MBIST enable are single-bit levels from core flops, each passed through fmt_sync into the host or lane clock"

# Deskew port A runs on rl_clk in func and on core_clk in mbist, so its pins
# face a register of the other clock in each mode.
[[crossing]]
scheme = "static"
from = ["u_core.u_deskew.mb_en_q", "u_core.u_deskew.mb_men_a_q", "u_core.u_rbank.bist_wen_q", "u_core.u_rbank.bist_ren_q", "u_core.u_rbank.bist_addr_q", "u_core.u_deskew.mb_din_q", "u_core.u_deskew.mb_bm_q"]
to = ["u_core.u_deskew.g_sram[*].u_sram.u_macro.A_BIST_*", "u_core.u_deskew.g_sram[*].u_sram.u_a_gate.u_cell.GATE"]
modes = ["func"]
reason = "outside MBIST fmt_mbist is idle with its outputs held and mb_en_q low, so port A ignores its BIST pins. mb_en_q rises two cycles after port A has moved to core_clk and falls two cycles before it moves back. These registers and the port A clock select are reset by core_rst_n alone, so rl_rst_n changes neither. With that reset the deskew's write enable, read enable and address registers equal the read bank's BIST registers, and synthesis keeps the read bank's (bist_wen_q, bist_ren_q, bist_addr_q) for both. A core reset clears mb_en_q and both MEN pins at once and moves the select two core_clk edges later, after the gate has closed"

[[crossing]]
scheme = "static"
from = ["u_core.u_deskew.porta_block_q"]
to = ["u_core.u_deskew.g_sram[*].u_sram.u_macro.A_MEN", "u_core.u_deskew.g_sram[*].u_sram.u_a_gate.u_cell.GATE"]
modes = ["func"]
reason = "the port A block is low in functional operation. It rises as MBIST starts and may cut the lane word being written, which the interface document (section MBIST) allows because the test destroys the SRAM contents. A cut word 31 still marks its slot full, which the deskew unit bench lists as a known miss. It falls two cycles after port A is back on rl_clk, while the lanes are still hunting, so no write is pending"

[[crossing]]
scheme = "static"
from = ["u_core.u_deskew.g_sram[*].u_sram.u_macro.A_DOUT"]
to = ["u_core.u_deskew.a_dout_q"]
modes = ["func"]
reason = "port A only writes outside MBIST (A_REN tied low, BIST_EN low), so A_DOUT keeps the last MBIST read, and a_dout_q feeds only the MBIST compare"

[[crossing]]
scheme = "static"
from = ["u_core.u_deskew.a_men_q", "u_core.u_deskew.a_addr_q", "u_core.u_deskew.a_din_q"]
to = ["u_core.u_deskew.g_sram[*].u_sram.u_macro.A_MEN", "u_core.u_deskew.g_sram[*].u_sram.u_macro.A_ADDR", "u_core.u_deskew.g_sram[*].u_sram.u_macro.A_DIN", "u_core.u_deskew.g_sram[*].u_sram.u_a_gate.u_cell.GATE"]
modes = ["mbist"]
reason = "in MBIST u_mbist_sync holds every lane in hunt (or rl_clk is stopped). The lane-side port A registers still change for up to about eleven lane cycles after MBIST starts, while the lane hold passes the synchroniser and the last pending words reach their write turn, but porta_block_q holds A_MEN and the port A gate enable low from the core cycle after mbist_active rises, and BIST_EN selects the BIST pins, so no change reaches an SRAM access"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) at each change of domain tree on a scan chain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "scan flops and chain stitching are added by the flow after synthesis"

[power]
mode = "func"

# The release leaves IHP's extra rules out above 10,000 cells, and on this
# 3.3 mm die they run for over an hour, so working runs do the same.
[decks]
extra_rules = false

# Coverage: defensive state defaults and the arms that C2_COLUMNS = 2 never
# takes. The test-mode selects stay counted: they are reachable at the pins.
[[coverage.exclude]]
module = "fmt_c1_dec"
text = ["default: begin"]
reason = "state takes only the six listed codes of its enumeration; no input leads to an unused code"

[[coverage.exclude]]
module = "fmt_c2_dec"
text = ["default: begin"]
reason = "pre_state takes only the nine listed codes of its enumeration; no input leads to an unused code"

[[coverage.exclude]]
module = "fmt_host_fill"
text = ["default: begin"]
reason = "state takes only the six listed codes of its enumeration; no input leads to an unused code"

[[coverage.exclude]]
module = "fmt_mbist"
text = ["default: state <= IDLE;"]
reason = "state takes only the three listed codes of its enumeration; no input leads to the unused code"

[[coverage.exclude]]
module = "fmt_c2_dec"
text = [
  "issue_slot <= (issue_slot == read_last_slot) ? 1'b0 : 1'b1;",
  "if (issue_slot == read_last_slot) begin",
  "receive_slot <= (receive_slot == read_last_slot) ? 1'b0 : 1'b1;",
  "if (receive_slot == read_last_slot) begin",
  "((7'(result_base + 7'(j)) >> 1) == {1'b0, write_pair})",
  "end else if (write_issue) begin",
  "pass_columns <= (result_base + 7'(C2_COLUMNS) > 7'(COLUMNS))",
]
reason = "with C2_COLUMNS = 2 a pass is one column pair in one slot: read_last_slot is constant 0 and result_last_slot constant 1, so issue_slot, receive_slot and write_slot stay 0, both columns always belong to write_pair, and result_base + 2 never passes column 112"

# GENERATED FILES
# The pinout (make pinout) and the test vectors (make vectors-rebuilt) are
# committed with their generators; make signoff-run writes them again first.
[[rebuilt]]
committed = "doc/pinout.csv"
built = "build/flow/pinout.csv"

[[rebuilt]]
committed = "tests/cases/c1/*.hex"
built = "build/rebuilt/c1/*.hex"

[[rebuilt]]
committed = "tests/cases/top/reference.hex"
built = "build/rebuilt/top/reference.hex"

[[rebuilt]]
committed = "tests/cases/read/read_erasures.txt"
built = "build/rebuilt/read/read_erasures.txt"

[[rebuilt]]
committed = "tests/cases/wlane/*.hex"
built = "build/rebuilt/wlane/*.hex"

# PROJECT FAULTS
# A host reset alone that leaves the core side of the host crossings running
# (the review's reset finding R4) must fail the bench.
[[fault]]
name = "host_reset_one_side"
patch = "tests/cases/faults/host_reset_one_side.patch"
fails = "bench"

# ECO STAGES
# From the detailed route on, the stages (ECO rounds, route repairs, path, pin,
# antenna, SRAM clock branch and margin stages, fill) may size cells, add or
# remove buffers, move clock pins between taps of one clock and add diodes and
# fill; the ports, the pad pins and the outline stay those of the route.
[frozen]
start = "build/flow/route.odb"
keep = ["logic", "ports", "pins", "outline"]
