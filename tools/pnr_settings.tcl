# REPAIR
# Setup repair weighs each step's area against its gain in period and stops
# where the default exchange says the area costs more (RSZ-9933). After
# routing at the top it stopped 0.025 ns short with 38% of the rows free, so
# the exchange is raised as the tool's notes suggest for such a case.
set_opt_config -area_per_period 20
