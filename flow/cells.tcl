# Cell libraries of fde

# List the Liberty files of one corner
# Logic comes in LVT and SLVT, flops and clock gates in LVT alone. The RVT
# buffers are read for the input drivers that the constraints name.
proc cell_liberty_files {platform tag} {
  set files {}
  foreach vt {LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
  lappend files [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib*]
  return $files
}

# List the cell LEFs
proc cell_lef_files {platform} {
  return [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
}

# Keep repair away from the cells that the flow never places
# These are the RVT cells, the flop without a scan twin, the weak cells, and
# every SLVT cell until a repair step frees the SLVT logic.
proc cell_dont_use {} {
  set_dont_use {*_ASAP7_75t_R DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
}

# Free the SLVT logic for a setup repair
# The SLVT flavour swaps by slack on the paths that still fail, and
# cell_dont_use takes it back afterwards.
proc cell_allow_slvt {} {
  unset_dont_use [get_lib_cells -quiet {*/*_ASAP7_75t_SL}]
  set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL}
}
