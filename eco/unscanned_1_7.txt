# Flops that releases 1.4 to 1.7 add by ECO outside the scan chains. Stitching them in would
# reopen the routed chains, their balance and the scan report within an ECO; pattern generation
# takes them as unknown sources, and the faults of their cones go untested in scan. Release 1.5
# removes release 1.4's four next_first flops.
u_cfg_cdc.done_previous$_DFF_P_
u_cfg_cdc.error_previous$_DFF_P_
u_cfg_cdc.done_event$_SDFF_PP0_
u_cfg_cdc.error_event$_SDFF_PP0_
u_cfg_cdc.done_toggle$_SDFFE_PP0P_
u_cfg_cdc.error_toggle$_SDFFE_PP0P_
u_cfg_cdc.status_done_toggle$_DFFE_PP_
u_cfg_cdc.status_error_toggle$_DFFE_PP_
u_ahb_regs.done_toggle_seen$_DFF_P_
u_ahb_regs.error_toggle_seen$_DFF_P_
u_cfg_cdc.cfg_held\[74\]$_DFFE_PP_
u_engine.parser.early_first_match$_DFF_P_
u_engine.parser.early_first_stale$_DFF_P_
u_engine.parser.early_seen$_DFFE_PP_
u_engine.parser.first_dest_is_next$_DFF_P_
u_engine.parser.first_dest_is_previous$_DFF_P_
u_engine.parser.first_dest_is_start$_DFF_P_
u_engine.parser.first_dest_is_table$_DFF_P_
u_engine.parser.grant_first_running$_DFF_P_
u_engine.parser.second_claim$_DFF_P_
u_engine.parser.start_differs_choice$_DFF_P_
u_engine.parser.start_differs_table$_DFF_P_
u_engine.parser.start_seen$_DFF_P_
u_engine.parser.table_rank\[0\]$_DFFE_PP_
u_engine.parser.table_rank\[1\]$_DFFE_PP_
u_engine.parser.table_rank\[2\]$_DFFE_PP_
u_engine.parser.table_rank\[3\]$_DFFE_PP_
u_engine.parser.table_rank\[4\]$_DFFE_PP_
u_engine.parser.table_rank\[5\]$_DFFE_PP_
u_engine.parser.table_rank\[6\]$_DFFE_PP_
u_engine.parser.table_rank\[7\]$_DFFE_PP_
u_engine.parser.table_rank\[8\]$_DFFE_PP_
u_engine.parser.table_rank\[9\]$_DFFE_PP_
u_engine.parser.table_rank\[10\]$_DFFE_PP_
u_engine.parser.table_rank\[11\]$_DFFE_PP_
u_engine.parser.third_claim$_DFF_P_
u_engine.parser.chosen_id\[0\]$_DFFE_PP_
u_engine.parser.chosen_id\[1\]$_DFFE_PP_
u_engine.parser.chosen_id\[2\]$_DFFE_PP_
u_engine.parser.chosen_id\[3\]$_DFFE_PP_
u_engine.parser.chosen_id\[4\]$_DFFE_PP_
u_engine.parser.chosen_id\[5\]$_DFFE_PP_
u_engine.parser.chosen_id\[6\]$_DFFE_PP_
u_engine.parser.chosen_id\[7\]$_DFFE_PP_
u_engine.parser.first_id_is_chosen$_DFF_P_
u_engine.parser.first_id_is_previous$_DFF_P_
u_engine.parser.first_id_later_chosen$_DFF_P_
u_engine.parser.first_id_later_previous$_DFF_P_
u_engine.parser.previous_id\[0\]$_DFF_P_
u_engine.parser.previous_id\[1\]$_DFF_P_
u_engine.parser.previous_id\[2\]$_DFF_P_
u_engine.parser.previous_id\[3\]$_DFF_P_
u_engine.parser.previous_id\[4\]$_DFF_P_
u_engine.parser.previous_id\[5\]$_DFF_P_
u_engine.parser.previous_id\[6\]$_DFF_P_
u_engine.parser.previous_id\[7\]$_DFF_P_
u_engine.operation_control.start_conflict$_DFFE_PP_
