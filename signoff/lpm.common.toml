# ------------------------------------------------------------------
# lpm.common.toml   Sign-off settings shared by the block and its ECO
# ------------------------------------------------------------------

# cfg_clk comes from the same source as core_clk, rising with every second
# core_clk edge, and the SDC times the two together
related_clocks = [["cfg_clk", "core_clk"]]

# M8 and M9 removed from the kit's technology, cells and SRAM as shipped
[platform]
lef = ["build/tech/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"]

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

# The slave answers OKAY (00) or SLVERR (10) and never EXOKAY or DECERR,
# so bit 0 of each response is always 0.
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, whose bit 0 is 0"

# Registers are 32-bit words, so the byte offset in the address is ignored.
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte offset within a 32-bit register, ignored by the interface specification"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# the kit's simulation model ORs the written data into the word
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lpm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lpm_shift.sdc"]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# clocks from the chip's clock unit
[[timing.port]]
name   = ["core_clk", "cfg_clk"]
driver = "BUFx8_ASAP7_75t_R"

# lookup requests from the parser
[[timing.port]]
name   = ["req_*"]
driver = "BUFx4_ASAP7_75t_R"

# results over about 50 um of channel wire to the next block
[[timing.port]]
name    = ["rsp_*"]
load_ff = 10

# AXI4-Lite interconnect beside the block
[[timing.port]]
name    = ["s_axi_*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Resets from the reset unit, each registered at the port by a flop of its
# own clock, so each gets half its clock's period.
[[timing.port]]
name     = ["core_rst_n"]
input_ns = [0.0, 0.5]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = ["cfg_rst_n"]
input_ns = [0.0, 1.0]
driver   = "BUFx4_ASAP7_75t_R"

# In shift mode the lookup and AXI4-Lite ports keep the absolute budgets of
# the func mode, well inside the tester's 10 ns period.
[[timing.port]]
name     = ["req_*"]
modes    = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = ["rsp_*"]
modes     = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# In func mode the stitched scan ports keep 40% of their chain clock's
# period, 400 ps on the core_clk chains and 800 ps on the cfg_clk chain.
# scan_en is held low there, so only the SI pins see them.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_pct = [0.0, 40.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["scan_out*"]
modes      = ["func"]
output_pct = [0.0, 40.0]
load_ff    = 5

# tester at 100 MHz, 40% of the period each side
[[timing.port]]
name     = ["scan_en", "scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 4.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]
load_ff   = 5

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Release 1.1 takes out hold buffers that release 1.0 needed only for
# its chain order and clock skew (48,760 cells, 8,222.7 um2 there). From
# release 1.2 the block holds 442 spare cells of 47.604 um2, counted apart;
# make spares checks both figures on the block. Taps and fill are not counted.
[[goal]]
figure = "placed_cells_without_spares"
value  = "placed_cells - 442"
max    = 43500

[[goal]]
figure = "placed_cells"
max    = 43942

[[goal]]
figure = "cell_area_without_spares_um2"
value  = "cell_area_um2 - 47.604"
max    = 7850

[[goal]]
figure = "cell_area_um2"
max    = 7930

# workload power of the standard cells at SS, below release 1.0's
# 9.763 mW; the SRAMs' share rests on their typical-only view
[[goal]]
figure = "stdcell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 9.762

# ------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace every flop after synthesis, and the chains are stitched after placement and again in clock tree order"
