# Flops that release 1.4's ECO adds outside the scan chains. Stitching them in would reopen the
# routed chains, their balance and the scan report within an ECO; pattern generation takes them
# as unknown sources, and the faults of their cones go untested in scan.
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
u_engine.parser.next_first_current$_DFF_P_
u_engine.parser.next_first_older$_DFF_P_
u_engine.parser.next_first_current_match$_DFF_P_
u_engine.parser.next_first_later_match$_DFF_P_
