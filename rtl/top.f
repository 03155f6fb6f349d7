// ----------------------------------------------------------------------------
// top.f
// Top-level RTL of koel_lze, lanes excluded
// ----------------------------------------------------------------------------
rtl/lze_clock_gate.sv
rtl/lze_reset_sync.sv
rtl/lze_sync.sv
rtl/lze_sram_256x256.sv
rtl/lze_top_config.sv
rtl/lze_apb_regs.sv
rtl/lze_store.sv
rtl/lze_store_bist.sv
rtl/lze_slot_table.sv
rtl/lze_fetch.sv
rtl/lze_loader.sv
rtl/lze_distributor.sv
rtl/lze_merger.sv
rtl/koel_lze.sv
