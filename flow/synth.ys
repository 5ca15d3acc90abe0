# whole-design synthesis for the LFE5U-85F
read_slang -D SYNTHESIS --top dfc_top -f flow/rtl_files.f
hierarchy -check -top dfc_top
synth_ecp5 -nowidelut -top dfc_top
stat -width
write_json build/synth/dfc_top.json
