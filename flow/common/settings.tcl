# platform
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R
set inverter_master INVx2_ASAP7_75t_R

proc cell_lefs {} {
  global platform_dir vt_tags
  set files {}
  foreach vt $vt_tags {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# corners: setup is closed at ss (0.63 V, 100 C), hold at ss and ff
set corners {ss ff}
array set corner_tag {ss SS tt TT ff FF}

proc cell_libraries {corner} {
  global platform_dir vt_tags corner_tag
  set tag $corner_tag($corner)
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $vt_tags {
    lappend files \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  }
  return $files
}

# cells kept from repair
# Plain flops and clock gates are never picked by repair: every flop is a scan flop after the swap,
# and the gates come from the RTL. The delay cells (HB*) stay barred with the rest of *xp*, and
# only hold repair is given them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHL* DLL*}

# hold repair pads with the smallest delay cells; on the partition's scan chains they took
# 2.5% of the cell area where the smallest buffer took 3.4%
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# SLVT share of instances, per level
# Synthesis prices SLVT by leakage and stays well under the cap; the layout steps add
# buffers and resize in LVT and RVT alone, so that the share can only fall.
set slvt_limit_pct 28.0
set slvt_cells {*_ASAP7_75t_SL}

# scan
# After the clock tree, chains are reordered in windows of this many neighbouring flops.
set scan_enable_port scan_en
set scan_window 32
