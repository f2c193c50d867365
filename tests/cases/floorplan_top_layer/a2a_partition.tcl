# Partition layout settings with signals allowed one layer too high, on M7
set signal_layers M2-M7
