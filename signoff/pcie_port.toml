# pcie_port sign-off: what follows the implementation
include = "signoff/pcie_port.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pcie_port/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pcie_port/base/6_final.odb"
gds = "build/flow/results/asap7/pcie_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's views, with the project's own simulation models written from the LEF pins
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Register map (interface specification, section Registers): no register has a writable field above
# bit 27, and every register reads bits 29 and 31 as 0 (ID is 0x5043_0501; the rest are reserved there)
[[allow]]
what = "constant_output"
names = ["apb_prdata[29]", "apb_prdata[31]"]
reason = "bits 29 and 31 read 0 in every register of the map, ID included"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register of the map has a writable field above bit 27, so writes there are ignored"

# Crossings (specification, Clocking and crossings). All functional clocks are asynchronous to one another.
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.fifo.write_gray", "g_lane[*].u_lane_rx.fifo.read_gray", "u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray"]
reason = "FIFO pointers in Gray code into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.aligner.locked"]
reason = "each lane's block lock, a level, into a two-flop synchronizer on core_clk (ltssm_lane_locked)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge"]
reason = "four-phase APB request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.fifo.row[*].data", "g_lane[*].u_lane_rx.fifo.row[*].kind"]
to = ["g_lane[*].u_lane_rx.fifo.read_data", "g_lane[*].u_lane_rx.fifo.read_kind"]
reason = "lane elastic FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_row[*].row_data"]
to = ["u_tx_fifo.pipe_tx_data"]
reason = "transmit FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_addr", "u_apb_regs.hold_wdata", "u_apb_regs.hold_write"]
reason = "APB address and write data, held while the request is high and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata", "u_apb_regs.core_error"]
to = ["u_apb_regs.read_data", "u_apb_regs.apb_pslverr"]
reason = "core read data and error, held while the acknowledge is high and taken on the APB side on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.reset_hold"]
to = ["u_apb_regs.u_reset_sync.meta"]
reason = "core reset indication: the OR of a six-bit core_clk count that only loads all ones or counts down, so it rises monotonically and falls from one bit; it enters a two-flop synchronizer on apb_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n", "apb_rst_n"]
reason = "each asynchronous reset reaches flops only through a reset synchronizer per domain (specification, Resets)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL has the ports only"

# link-control pins are core_clk synchronous and meet the LTSSM controller's registers one hop away,
# so they get the fabric's budget
[[timing.port]]
name = "ltssm_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# scan ports in functional mode: scan_en is held low, so they carry no function there; each side has half
# of its chain's domain period (constraints/func.sdc), at least 0.47 ns on core_clk
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Supply feed points under four rows of seven micro-bumps at 43.2 um, rows alternating VDD and VSS
# (doc/specification.rst, Power feed points). Written by scripts/feed_points.py (make feed-points)
# from the grid database 2_6_grid.odb.
[power]
sources.VDD = [
  ["M9", 31.160, 6.960],
  ["M9", 31.160, 10.960],
  ["M9", 31.160, 14.960],
  ["M9", 31.160, 18.960],
  ["M9", 25.760, 6.960],
  ["M9", 25.760, 10.960],
  ["M9", 25.760, 14.960],
  ["M9", 25.760, 18.960],
  ["M9", 20.360, 6.960],
  ["M9", 20.360, 10.960],
  ["M9", 20.360, 14.960],
  ["M9", 20.360, 18.960],
  ["M9", 74.360, 6.960],
  ["M9", 74.360, 10.960],
  ["M9", 74.360, 14.960],
  ["M9", 74.360, 18.960],
  ["M9", 68.960, 6.960],
  ["M9", 68.960, 10.960],
  ["M9", 68.960, 14.960],
  ["M9", 68.960, 18.960],
  ["M9", 63.560, 6.960],
  ["M9", 63.560, 10.960],
  ["M9", 63.560, 14.960],
  ["M9", 63.560, 18.960],
  ["M9", 117.560, 6.960],
  ["M9", 117.560, 10.960],
  ["M9", 117.560, 14.960],
  ["M9", 117.560, 18.960],
  ["M9", 112.160, 6.960],
  ["M9", 112.160, 10.960],
  ["M9", 112.160, 14.960],
  ["M9", 112.160, 18.960],
  ["M9", 106.760, 6.960],
  ["M9", 106.760, 10.960],
  ["M9", 106.760, 14.960],
  ["M9", 106.760, 18.960],
  ["M9", 160.760, 6.960],
  ["M9", 160.760, 10.960],
  ["M9", 160.760, 14.960],
  ["M9", 160.760, 18.960],
  ["M9", 155.360, 6.960],
  ["M9", 155.360, 10.960],
  ["M9", 155.360, 14.960],
  ["M9", 155.360, 18.960],
  ["M9", 149.960, 6.960],
  ["M9", 149.960, 10.960],
  ["M9", 149.960, 14.960],
  ["M9", 149.960, 18.960],
  ["M9", 203.960, 6.960],
  ["M9", 203.960, 10.960],
  ["M9", 203.960, 14.960],
  ["M9", 203.960, 18.960],
  ["M9", 198.560, 6.960],
  ["M9", 198.560, 10.960],
  ["M9", 198.560, 14.960],
  ["M9", 198.560, 18.960],
  ["M9", 193.160, 6.960],
  ["M9", 193.160, 10.960],
  ["M9", 193.160, 14.960],
  ["M9", 193.160, 18.960],
  ["M9", 247.160, 6.960],
  ["M9", 247.160, 10.960],
  ["M9", 247.160, 14.960],
  ["M9", 247.160, 18.960],
  ["M9", 241.760, 6.960],
  ["M9", 241.760, 10.960],
  ["M9", 241.760, 14.960],
  ["M9", 241.760, 18.960],
  ["M9", 236.360, 6.960],
  ["M9", 236.360, 10.960],
  ["M9", 236.360, 14.960],
  ["M9", 236.360, 18.960],
  ["M9", 290.360, 6.960],
  ["M9", 290.360, 10.960],
  ["M9", 290.360, 14.960],
  ["M9", 290.360, 18.960],
  ["M9", 284.960, 6.960],
  ["M9", 284.960, 10.960],
  ["M9", 284.960, 14.960],
  ["M9", 284.960, 18.960],
  ["M9", 279.560, 6.960],
  ["M9", 279.560, 10.960],
  ["M9", 279.560, 14.960],
  ["M9", 279.560, 18.960],
  ["M9", 31.160, 93.360],
  ["M9", 31.160, 97.360],
  ["M9", 31.160, 101.360],
  ["M9", 31.160, 105.360],
  ["M9", 25.760, 93.360],
  ["M9", 25.760, 97.360],
  ["M9", 25.760, 101.360],
  ["M9", 25.760, 105.360],
  ["M9", 20.360, 93.360],
  ["M9", 20.360, 97.360],
  ["M9", 20.360, 101.360],
  ["M9", 20.360, 105.360],
  ["M9", 74.360, 93.360],
  ["M9", 74.360, 97.360],
  ["M9", 74.360, 101.360],
  ["M9", 74.360, 105.360],
  ["M9", 68.960, 93.360],
  ["M9", 68.960, 97.360],
  ["M9", 68.960, 101.360],
  ["M9", 68.960, 105.360],
  ["M9", 63.560, 93.360],
  ["M9", 63.560, 97.360],
  ["M9", 63.560, 101.360],
  ["M9", 63.560, 105.360],
  ["M9", 117.560, 93.360],
  ["M9", 117.560, 97.360],
  ["M9", 117.560, 101.360],
  ["M9", 117.560, 105.360],
  ["M9", 112.160, 93.360],
  ["M9", 112.160, 97.360],
  ["M9", 112.160, 101.360],
  ["M9", 112.160, 105.360],
  ["M9", 106.760, 93.360],
  ["M9", 106.760, 97.360],
  ["M9", 106.760, 101.360],
  ["M9", 106.760, 105.360],
  ["M9", 160.760, 93.360],
  ["M9", 160.760, 97.360],
  ["M9", 160.760, 101.360],
  ["M9", 160.760, 105.360],
  ["M9", 155.360, 93.360],
  ["M9", 155.360, 97.360],
  ["M9", 155.360, 101.360],
  ["M9", 155.360, 105.360],
  ["M9", 149.960, 93.360],
  ["M9", 149.960, 97.360],
  ["M9", 149.960, 101.360],
  ["M9", 149.960, 105.360],
  ["M9", 203.960, 93.360],
  ["M9", 203.960, 97.360],
  ["M9", 203.960, 101.360],
  ["M9", 203.960, 105.360],
  ["M9", 198.560, 93.360],
  ["M9", 198.560, 97.360],
  ["M9", 198.560, 101.360],
  ["M9", 198.560, 105.360],
  ["M9", 193.160, 93.360],
  ["M9", 193.160, 97.360],
  ["M9", 193.160, 101.360],
  ["M9", 193.160, 105.360],
  ["M9", 247.160, 93.360],
  ["M9", 247.160, 97.360],
  ["M9", 247.160, 101.360],
  ["M9", 247.160, 105.360],
  ["M9", 241.760, 93.360],
  ["M9", 241.760, 97.360],
  ["M9", 241.760, 101.360],
  ["M9", 241.760, 105.360],
  ["M9", 236.360, 93.360],
  ["M9", 236.360, 97.360],
  ["M9", 236.360, 101.360],
  ["M9", 236.360, 105.360],
  ["M9", 290.360, 93.360],
  ["M9", 290.360, 97.360],
  ["M9", 290.360, 101.360],
  ["M9", 290.360, 105.360],
  ["M9", 284.960, 93.360],
  ["M9", 284.960, 97.360],
  ["M9", 284.960, 101.360],
  ["M9", 284.960, 105.360],
  ["M9", 279.560, 93.360],
  ["M9", 279.560, 97.360],
  ["M9", 279.560, 101.360],
  ["M9", 279.560, 105.360]
]
sources.VSS = [
  ["M9", 28.760, 50.160],
  ["M9", 28.760, 54.160],
  ["M9", 28.760, 58.160],
  ["M9", 28.760, 62.160],
  ["M9", 23.360, 50.160],
  ["M9", 23.360, 54.160],
  ["M9", 23.360, 58.160],
  ["M9", 23.360, 62.160],
  ["M9", 17.960, 50.160],
  ["M9", 17.960, 54.160],
  ["M9", 17.960, 58.160],
  ["M9", 17.960, 62.160],
  ["M9", 71.960, 50.160],
  ["M9", 71.960, 54.160],
  ["M9", 71.960, 58.160],
  ["M9", 71.960, 62.160],
  ["M9", 66.560, 50.160],
  ["M9", 66.560, 54.160],
  ["M9", 66.560, 58.160],
  ["M9", 66.560, 62.160],
  ["M9", 61.160, 50.160],
  ["M9", 61.160, 54.160],
  ["M9", 61.160, 58.160],
  ["M9", 61.160, 62.160],
  ["M9", 115.160, 50.160],
  ["M9", 115.160, 54.160],
  ["M9", 115.160, 58.160],
  ["M9", 115.160, 62.160],
  ["M9", 109.760, 50.160],
  ["M9", 109.760, 54.160],
  ["M9", 109.760, 58.160],
  ["M9", 109.760, 62.160],
  ["M9", 104.360, 50.160],
  ["M9", 104.360, 54.160],
  ["M9", 104.360, 58.160],
  ["M9", 104.360, 62.160],
  ["M9", 158.360, 50.160],
  ["M9", 158.360, 54.160],
  ["M9", 158.360, 58.160],
  ["M9", 158.360, 62.160],
  ["M9", 152.960, 50.160],
  ["M9", 152.960, 54.160],
  ["M9", 152.960, 58.160],
  ["M9", 152.960, 62.160],
  ["M9", 147.560, 50.160],
  ["M9", 147.560, 54.160],
  ["M9", 147.560, 58.160],
  ["M9", 147.560, 62.160],
  ["M9", 201.560, 50.160],
  ["M9", 201.560, 54.160],
  ["M9", 201.560, 58.160],
  ["M9", 201.560, 62.160],
  ["M9", 196.160, 50.160],
  ["M9", 196.160, 54.160],
  ["M9", 196.160, 58.160],
  ["M9", 196.160, 62.160],
  ["M9", 190.760, 50.160],
  ["M9", 190.760, 54.160],
  ["M9", 190.760, 58.160],
  ["M9", 190.760, 62.160],
  ["M9", 244.760, 50.160],
  ["M9", 244.760, 54.160],
  ["M9", 244.760, 58.160],
  ["M9", 244.760, 62.160],
  ["M9", 239.360, 50.160],
  ["M9", 239.360, 54.160],
  ["M9", 239.360, 58.160],
  ["M9", 239.360, 62.160],
  ["M9", 233.960, 50.160],
  ["M9", 233.960, 54.160],
  ["M9", 233.960, 58.160],
  ["M9", 233.960, 62.160],
  ["M9", 287.960, 50.160],
  ["M9", 287.960, 54.160],
  ["M9", 287.960, 58.160],
  ["M9", 287.960, 62.160],
  ["M9", 282.560, 50.160],
  ["M9", 282.560, 54.160],
  ["M9", 282.560, 58.160],
  ["M9", 282.560, 62.160],
  ["M9", 277.160, 50.160],
  ["M9", 277.160, 54.160],
  ["M9", 277.160, 58.160],
  ["M9", 277.160, 62.160],
  ["M9", 28.760, 136.560],
  ["M9", 28.760, 140.560],
  ["M9", 28.760, 144.560],
  ["M9", 28.760, 148.560],
  ["M9", 23.360, 136.560],
  ["M9", 23.360, 140.560],
  ["M9", 23.360, 144.560],
  ["M9", 23.360, 148.560],
  ["M9", 17.960, 136.560],
  ["M9", 17.960, 140.560],
  ["M9", 17.960, 144.560],
  ["M9", 17.960, 148.560],
  ["M9", 71.960, 136.560],
  ["M9", 71.960, 140.560],
  ["M9", 71.960, 144.560],
  ["M9", 71.960, 148.560],
  ["M9", 66.560, 136.560],
  ["M9", 66.560, 140.560],
  ["M9", 66.560, 144.560],
  ["M9", 66.560, 148.560],
  ["M9", 61.160, 136.560],
  ["M9", 61.160, 140.560],
  ["M9", 61.160, 144.560],
  ["M9", 61.160, 148.560],
  ["M9", 115.160, 136.560],
  ["M9", 115.160, 140.560],
  ["M9", 115.160, 144.560],
  ["M9", 115.160, 148.560],
  ["M9", 109.760, 136.560],
  ["M9", 109.760, 140.560],
  ["M9", 109.760, 144.560],
  ["M9", 109.760, 148.560],
  ["M9", 104.360, 136.560],
  ["M9", 104.360, 140.560],
  ["M9", 104.360, 144.560],
  ["M9", 104.360, 148.560],
  ["M9", 158.360, 136.560],
  ["M9", 158.360, 140.560],
  ["M9", 158.360, 144.560],
  ["M9", 158.360, 148.560],
  ["M9", 152.960, 136.560],
  ["M9", 152.960, 140.560],
  ["M9", 152.960, 144.560],
  ["M9", 152.960, 148.560],
  ["M9", 147.560, 136.560],
  ["M9", 147.560, 140.560],
  ["M9", 147.560, 144.560],
  ["M9", 147.560, 148.560],
  ["M9", 201.560, 136.560],
  ["M9", 201.560, 140.560],
  ["M9", 201.560, 144.560],
  ["M9", 201.560, 148.560],
  ["M9", 196.160, 136.560],
  ["M9", 196.160, 140.560],
  ["M9", 196.160, 144.560],
  ["M9", 196.160, 148.560],
  ["M9", 190.760, 136.560],
  ["M9", 190.760, 140.560],
  ["M9", 190.760, 144.560],
  ["M9", 190.760, 148.560],
  ["M9", 244.760, 136.560],
  ["M9", 244.760, 140.560],
  ["M9", 244.760, 144.560],
  ["M9", 244.760, 148.560],
  ["M9", 239.360, 136.560],
  ["M9", 239.360, 140.560],
  ["M9", 239.360, 144.560],
  ["M9", 239.360, 148.560],
  ["M9", 233.960, 136.560],
  ["M9", 233.960, 140.560],
  ["M9", 233.960, 144.560],
  ["M9", 233.960, 148.560],
  ["M9", 287.960, 136.560],
  ["M9", 287.960, 140.560],
  ["M9", 287.960, 144.560],
  ["M9", 287.960, 148.560],
  ["M9", 282.560, 136.560],
  ["M9", 282.560, 140.560],
  ["M9", 282.560, 144.560],
  ["M9", 282.560, 148.560],
  ["M9", 277.160, 136.560],
  ["M9", 277.160, 140.560],
  ["M9", 277.160, 144.560],
  ["M9", 277.160, 148.560]
]
