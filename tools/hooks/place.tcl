# Steps and reports of the placement stage aim at the sign-off timing.
set_signoff_aim
