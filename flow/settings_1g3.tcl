# Layout settings of the 1.3 GHz grade, read after flow/settings.tcl
