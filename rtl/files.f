rtl/lvx_pkg.sv
rtl/lvx_sync.sv
rtl/lvx_reset_sync.sv
rtl/lvx_core_reset.sv
rtl/lvx_icg.sv
rtl/lvx_sram_256x128.sv
rtl/lvx_rf_128x64.sv
rtl/lvx_reg_bridge.sv
rtl/lvx_reg_bridge_core.sv
rtl/lvx_regfile.sv
rtl/lvx_offset_in.sv
rtl/lvx_length.sv
rtl/lvx_front.sv
rtl/lvx_queue.sv
rtl/lvx_assigner.sv
rtl/lvx_replay.sv
rtl/lvx_expand.sv
rtl/lvx_issue.sv
rtl/lvx_tiles.sv
rtl/lvx_jobctl.sv
rtl/lvx_rowctl.sv
rtl/lvx_gather_load.sv
rtl/lvx_gather_valid.sv
rtl/lvx_gather_select.sv
rtl/lvx_gather_xbar.sv
rtl/lvx_gather.sv
rtl/lvx_top.sv
