// ============================================================================
// rat_xcheck.f  Files of the four-state reset run
// ============================================================================

+incdir+rtl
model/cells/ICGx1_ASAP7_75t_R.v
model/sram/fakeram_32x46.v
model/sram/fakeram7_64x256.v
rtl/rat_clock_gate.v
rtl/rat_ckpt_ram.v
rtl/rat_hist_ram.v
rtl/rat_map.v
rtl/rat_free_list.v
rtl/rat_rename_slice.v
rtl/rat_ckpt_capture.v
rtl/rat_ckpt_store.v
rtl/rat_hist_log.v
rtl/rat_walk.v
rtl/rat_slice.v
rtl/rat_sync.v
rtl/rat_reset_sync.v
rtl/rat_csr.v
rtl/rat_counters.v
rtl/rat_group_in.v
rtl/rat_dependency.v
rtl/rat_ckpt_alloc.v
rtl/rat_spine_row.v
rtl/rat_merge.v
rtl/rat_flush_ctl.v
rtl/rat_release.v
rtl/rat_top.v
tb/rat_xcheck.sv
