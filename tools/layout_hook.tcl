# laypnr settings that the placement stage sources after the constraints

# repairs and reports aim at the sign-off timer, not at the placement estimate alone
set_signoff_aim
