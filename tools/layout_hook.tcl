# laypnr settings that each layout stage from placement on sources after the constraints

# repairs and reports aim at the sign-off timer, not at the placement estimate alone
set_signoff_aim

# estimates follow the platform's extraction rules, so that placed and routed timing agree
set_extraction_rules_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
