# Hold repair to the stage's margin, without the padding that laypnr gives ends that already meet it.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
