rtl/margam_clock_gate.sv
rtl/margam_reset_sync.sv
rtl/margam_skid.sv
rtl/margam_sram_64x256.sv
rtl/margam_sram_256x128.sv
rtl/margam_regfile_128x64.sv
rtl/margam_crc32c.sv
rtl/margam_comparator.sv
rtl/margam_window_check.sv
rtl/margam_result.sv
rtl/margam_regs.sv
rtl/margam_host_intake.sv
rtl/margam_tower.sv
rtl/margam_rsp_intake.sv
rtl/margam_staging.sv
rtl/margam_step.sv
rtl/margam_request.sv
rtl/margam_te.sv
