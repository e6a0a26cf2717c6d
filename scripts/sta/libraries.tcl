# ASAP7 LVT, SLVT and RVT cells and the buffer SRAM for one corner, then any
# further views (the tile's) named in STA_EXTRA_LIBS
set corner_tags {slow SS typical TT fast FF}
set tag [dict get $corner_tags $::env(STA_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}

# the SRAM has a typical view only, which every corner reads
read_liberty $lib_dir/fakeregfile_128x64.lib

if { [info exists ::env(STA_EXTRA_LIBS)] } {
  foreach lib $::env(STA_EXTRA_LIBS) {
    read_liberty $lib
  }
}
