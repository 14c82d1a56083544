# Libraries and corners
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set macros {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256}

# Silence expected warnings
# The kit's Liberty has timing groups on outputs, each corner reads the same
# macro views, and the RVT cells are read for the input drivers only, without LEF.
suppress_message STA 1212
suppress_message STA 1140
suppress_message ORD 2056

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Read the slow and fast corners
# The macros have one typical view, so it stands in both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [list \
      AO_LVT_${tag}_nldm_211120.lib.gz \
      INVBUF_LVT_${tag}_nldm_220122.lib.gz \
      OA_LVT_${tag}_nldm_211120.lib.gz \
      SIMPLE_LVT_${tag}_nldm_211120.lib.gz \
      SEQ_LVT_${tag}_nldm_220123.lib \
      INVBUF_RVT_${tag}_nldm_220122.lib.gz] {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Print progress with the time
proc flow_banner {text} {
  puts "\n== [clock format [clock seconds] -format %H:%M:%S] $text"
}
