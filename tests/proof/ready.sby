[tasks]
top
decoder
bank
product
engine

[options]
mode prove
top: depth 40
engine: depth 20
multiclock on

[engines]
top: smtbmc yices
decoder: smtbmc yices
bank: abc pdr
product: abc pdr
engine: smtbmc yices

[script]
top: read_slang --top acq_top --blackboxed-module sram_1p_512x32 --blackboxed-module sram_1p_512x64 --blackboxed-module sram_2p_512x32 --blackboxed-module lane_capture --blackboxed-module lane_fifo --blackboxed-module track_path --blackboxed-module carrier_nco --blackboxed-module cmd_decoder --blackboxed-module dwell_status --blackboxed-module stitch --blackboxed-module accumulator --blackboxed-module peak_finder --blackboxed-module report_link --blackboxed-module sb_butterfly --blackboxed-module sb_product --blackboxed-module sb_config --blackboxed-module analysis_bank --blackboxed-module clock_toggle clock_gate.sv clock_mux.sv reset_sync.sv sync_2ff.sv acq_subband.sv sb_butterfly.sv sb_capture.sv sb_complex_multiply.sv sb_config.sv sb_control.sv sb_product.sv sb_twiddle_rom.sv accumulator.sv acq_top.sv analysis_bank.sv carrier_nco.sv clock_reset.sv cmd_decoder.sv dwell_status.sv lane_capture.sv lane_fifo.sv partition_relay.sv peak_finder.sv report_link.sv sequencer.sv stitch.sv track_path.sv track_relay.sv ready_sram_ports.sv ready_cells.sv ready_property.sv ready_bind.sv
decoder: read_slang --top cmd_decoder --blackboxed-module clock_toggle clock_gate.sv clock_mux.sv reset_sync.sv sync_2ff.sv acq_subband.sv sb_butterfly.sv sb_capture.sv sb_complex_multiply.sv sb_config.sv sb_control.sv sb_product.sv sb_twiddle_rom.sv accumulator.sv acq_top.sv analysis_bank.sv carrier_nco.sv clock_reset.sv cmd_decoder.sv dwell_status.sv lane_capture.sv lane_fifo.sv partition_relay.sv peak_finder.sv report_link.sv sequencer.sv stitch.sv track_path.sv track_relay.sv ready_sram_ports.sv ready_cells.sv ready_property.sv decoder_bind.sv
bank: read_slang --top analysis_bank --blackboxed-module clock_toggle clock_gate.sv clock_mux.sv reset_sync.sv sync_2ff.sv acq_subband.sv sb_butterfly.sv sb_capture.sv sb_complex_multiply.sv sb_config.sv sb_control.sv sb_product.sv sb_twiddle_rom.sv accumulator.sv acq_top.sv analysis_bank.sv carrier_nco.sv clock_reset.sv cmd_decoder.sv dwell_status.sv lane_capture.sv lane_fifo.sv partition_relay.sv peak_finder.sv report_link.sv sequencer.sv stitch.sv track_path.sv track_relay.sv ready_sram_ports.sv ready_cells.sv ready_property.sv bank_bind.sv
product: read_slang --top sb_product --blackboxed-module clock_toggle --blackboxed-module sram_1p_512x32 --blackboxed-module sram_1p_512x64 --blackboxed-module sram_2p_512x32 --blackboxed-module sb_twiddle_rom --blackboxed-module sb_complex_multiply clock_gate.sv clock_mux.sv reset_sync.sv sync_2ff.sv acq_subband.sv sb_butterfly.sv sb_capture.sv sb_complex_multiply.sv sb_config.sv sb_control.sv sb_product.sv sb_twiddle_rom.sv accumulator.sv acq_top.sv analysis_bank.sv carrier_nco.sv clock_reset.sv cmd_decoder.sv dwell_status.sv lane_capture.sv lane_fifo.sv partition_relay.sv peak_finder.sv report_link.sv sequencer.sv stitch.sv track_path.sv track_relay.sv ready_sram_ports.sv ready_cells.sv ready_property.sv product_bind.sv
engine: read_slang --top sb_butterfly --blackboxed-module clock_toggle --blackboxed-module sram_1p_512x32 --blackboxed-module sram_1p_512x64 --blackboxed-module sram_2p_512x32 --blackboxed-module sb_twiddle_rom --blackboxed-module sb_complex_multiply clock_gate.sv clock_mux.sv reset_sync.sv sync_2ff.sv acq_subband.sv sb_butterfly.sv sb_capture.sv sb_complex_multiply.sv sb_config.sv sb_control.sv sb_product.sv sb_twiddle_rom.sv accumulator.sv acq_top.sv analysis_bank.sv carrier_nco.sv clock_reset.sv cmd_decoder.sv dwell_status.sv lane_capture.sv lane_fifo.sv partition_relay.sv peak_finder.sv report_link.sv sequencer.sv stitch.sv track_path.sv track_relay.sv ready_sram_ports.sv ready_cells.sv ready_property.sv engine_bind.sv
read_verilog -formal -overwrite ready_clock.v
top: hierarchy -top acq_top
decoder: hierarchy -top cmd_decoder
bank: hierarchy -top analysis_bank
product: hierarchy -top sb_product
engine: hierarchy -top sb_butterfly
top: cutpoint acq_top/u_subband0.ctl_ready acq_top/u_subband0.ctl_busy acq_top/u_subband0.ctl_block_ready acq_top/u_subband0.cfg_ready acq_top/u_subband0.lag_valid acq_top/u_subband0.lag_data acq_top/u_subband2.ctl_ready acq_top/u_subband2.ctl_busy acq_top/u_subband2.ctl_block_ready acq_top/u_subband2.cfg_ready acq_top/u_subband2.lag_valid acq_top/u_subband2.lag_data acq_top/u_subband3.ctl_ready acq_top/u_subband3.ctl_busy acq_top/u_subband3.ctl_block_ready acq_top/u_subband3.cfg_ready acq_top/u_subband3.lag_valid acq_top/u_subband3.lag_data  acq_top/u_sequencer.next_index acq_top/u_sequencer.capture_index
bank: cutpoint analysis_bank/sample_count analysis_bank/block_start
cutpoint -blackbox
prep
flatten
product: chformal -remove a:src=sb_product.sv*
engine: chformal -remove a:src=sb_butterfly.sv*
opt_clean
stat

[files]
rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/common/reset_sync.sv
rtl/common/sync_2ff.sv
rtl/subband/acq_subband.sv
rtl/subband/sb_butterfly.sv
rtl/subband/sb_capture.sv
rtl/subband/sb_complex_multiply.sv
rtl/subband/sb_config.sv
rtl/subband/sb_control.sv
rtl/subband/sb_product.sv
rtl/subband/sb_twiddle_rom.sv
rtl/top/accumulator.sv
rtl/top/acq_top.sv
rtl/top/analysis_bank.sv
rtl/top/carrier_nco.sv
rtl/top/clock_reset.sv
rtl/top/cmd_decoder.sv
rtl/top/dwell_status.sv
rtl/top/lane_capture.sv
rtl/top/lane_fifo.sv
rtl/top/partition_relay.sv
rtl/top/peak_finder.sv
rtl/top/report_link.sv
rtl/top/sequencer.sv
rtl/top/stitch.sv
rtl/top/track_path.sv
rtl/top/track_relay.sv
tests/proof/ready_sram_ports.sv
tests/proof/ready_cells.sv
tests/proof/ready_property.sv
tests/proof/ready_clock.v
tests/proof/ready_bind.sv
tests/proof/decoder_bind.sv
tests/proof/bank_bind.sv
tests/proof/product_bind.sv
tests/proof/engine_bind.sv
