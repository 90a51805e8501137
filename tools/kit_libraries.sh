# The SS Liberty of the three Vt flavours and the macros, in the order the
# checks read them (sourced; needs nldm set)
libraries=("$nldm"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib)
for vt in LVT RVT SLVT; do
  libraries+=("$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  for group in SIMPLE AO OA; do
    libraries+=("$nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
done
libraries+=("$nldm/fakeram_256x128.lib" "$nldm/fakeregfile_128x64.lib")
