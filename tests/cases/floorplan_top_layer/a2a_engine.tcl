# Engine layout settings with signals allowed one layer too high, on M8
set signal_layers M2-M8
