# LEFs of the kit's cells and macros, and the typical-corner Liberty of every threshold, from $platform;
# sourced by the gate-level runs
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for threshold in L SL R; do
    lefs+=" $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef"
done
lefs+=" $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef"

libraries=()
for threshold in LVT SLVT RVT; do
    for group in INVBUF_%s_TT_nldm_220122.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz AO_%s_TT_nldm_211120.lib.gz \
                 OA_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib; do
        libraries+=("$platform/lib/NLDM/asap7sc7p5t_$(printf "$group" "$threshold")")
    done
done
macro_libraries=("$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeregfile_128x64.lib")
