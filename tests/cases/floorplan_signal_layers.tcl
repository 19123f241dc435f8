# a slice routed up to M7 breaks the level's layer budget
set slice_signal_layers M2-M7
