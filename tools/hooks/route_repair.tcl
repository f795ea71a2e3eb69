# Routed timing repair

# laypnr repairs setup, hold and limits on extracted wires, routes the changes again and undoes rounds
# that lose. OpenROAD has no such command, so the route script sources this file only where the make
# include names it.
repair_routed_timing -extract_args "-ext_model_file $extraction_rules" \
  -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin
