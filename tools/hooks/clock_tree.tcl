# laypnr evens out the tree once the SRAM clocks hang on it
repair_clock_tree -max_slew $clock_max_slew -max_skew $clock_max_skew -no_timing
