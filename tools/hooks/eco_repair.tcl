# Repair settings of the ECO

# laypnr's repairs weigh area against period and stop where 1 % of the period costs more area than
# set_opt_config -area_per_period allows. The ECO's new logic is a few hundred cells on the ordering
# loop, so its repairs may spend area freely.
set_opt_config -area_per_period 30
