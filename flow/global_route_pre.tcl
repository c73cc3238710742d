# The last repair_design before routing judges slew on global-route parasitics. In r09 the five pins that broke
# the limit after routing read 17 to 23% more there than at this stage, so the repair here aims 20% below the
# Liberty limits.
set ::env(SLEW_MARGIN) 20
