include = "signoff/kanun_demod.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kanun_demod/synth.v"
odb = "build/kanun_demod/final.odb"
gds = "build/kanun_demod/final.gds"

# the aged setup corner is not a kit corner: its Liberty is derived at build time
[[corner]]
name = "ss_100C_1v60_aged"
lib = "build/views/sky130_fd_sc_hd__ss_100C_1v60_aged.lib"

[[mode]]
name = "func"
sdc = ["constraints/kanun_demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kanun_demod_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { ss_100C_1v60_aged = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_aged.lib", ss_100C_1v60 = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", tt_025C_1v80 = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", ff_n40C_1v95 = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { ss_100C_1v60_aged = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_aged.lib", ss_100C_1v60 = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", tt_025C_1v80 = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", ff_n40C_1v95 = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

# the SRAM views set a 0.04 ns transition limit on address and mask pins that no kit cell meets
[[timing.macro_pin]]
name = ["u_delay.u_ram*.u_macro/addr0*", "u_delay.u_ram*.u_macro/wmask0*", "u_hist_*.u_macro/addr0*", "u_hist_*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits address and mask transition to 0.04 ns, which no standard cell can drive; the SDC's 1.0 ns limit holds instead"

# the unused read port's address pins are held constant by tie cells
[[timing.macro_pin]]
name = ["u_delay.u_ram*.u_macro/addr1*", "u_hist_*.u_macro/addr1*"]
reason = "the read port 1 address pins are tied constant by conb_1 cells, whose wire alone gives them a transition in timing; on the macros' die-edge sides the nearest row lies 90 to 440 um from the pins, so no tie cell can stand nearer, and the SDC's 1.0 ns limit holds as on the port 0 address pins"

# shift mode keeps the functional port budgets of the mission mode
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.5, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.5, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "irq_lock"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# scan ports get a fifth of their chain clock's period
[[timing.port]]
name = "scan_*[15]"
modes = ["func"]
input_ns = [0.5, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.5, 2.5]
output_ns = [0.0, 2.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.5, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional ones after floorplan and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned, so the byte-offset bits are ignored"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.first_stage", "u_rst_clk.second_stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_pclk.first_stage", "u_rst_pclk.second_stage"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through the pclk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.load_request", "u_regs.load_acknowledge", "u_regs.history_request_pclk", "u_regs.history_acknowledge", "u_regs.status_request", "u_regs.status_acknowledge", "u_regs.clk_running", "u_rst_pclk.second_stage"]
reason = "the request and acknowledge of the three four-phase handshakes, the clk domain's held reset state and the pclk domain's reset state, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*", "u_regs.ctrl_restart", "u_regs.restore_owed", "u_regs.status_word", "u_regs.history_word", "u_regs.taken_restart", "u_frame.unlock_frames", "delay_pairs", "drain_timeout", "fll_ki", "fll_kp", "frame_slots", "lock_frames", "nco_freq", "nco_rate", "out_recip_hp", "out_recip_ph", "out_recip_pp", "pls_code", "rate_scale", "recip_hp", "recip_ph", "recip_pp", "scramble_x0", "scramble_x1", "sof_threshold", "step_nom", "timing_ki", "timing_kp"]
reason = "configuration, restore, status and history words stay unchanged while a four-phase handshake is open and the sending domain is out of reset, and the receiving side captures them only in the cycle that its synchronized request or acknowledge enables; the sending domain's reset can clear the configuration words and the restore flag during a capture, so the clk side commits its captured load, and the pclk side its restore copy, only after its synchronized view of the other domain's reset has stayed inactive for three cycles, and drops the capture otherwise (the clk side then takes the pclk reset values with the restore, the pclk side returns to its reset values for the automatic load); the status and history words have no reset"

[power]
workload = "test=workload"
