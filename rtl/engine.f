rtl/engine/rdp_mult.sv
rtl/engine/rdp_fft.sv
rtl/engine/rdp_phase_correct.sv
rtl/engine/rdp_cordic_mag.sv
rtl/engine/rdp_correction_rom.sv
rtl/engine/rdp_cal_build.sv
rtl/engine/rdp_profile.sv
rtl/engine/rdp_detect.sv
rtl/engine/rdp_lane.sv
rtl/engine/rdp_engine.sv
