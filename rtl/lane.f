rtl/lze_clock_gate.sv
rtl/lze_sram_256x128.sv
rtl/lze_sram_256x64.sv
rtl/lze_hasher.sv
rtl/lze_load_engine.sv
rtl/lze_scheduler.sv
rtl/lze_bucket.sv
rtl/lze_candidate.sv
rtl/lze_matcher.sv
rtl/lze_token_fifo.sv
rtl/lze_select.sv
rtl/lze_lane_bist.sv
rtl/lze_lane.sv
