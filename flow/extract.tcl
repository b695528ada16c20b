# The routed layout is extracted with the kit's rules by the open extractor, which sign-off also
# uses. The router's own extraction gave 9% more capacitance and up to 15 ps less setup slack at
# SS on the host port paths than sign-off found.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(STAGE_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
