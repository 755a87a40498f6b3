# Clock-path slew limit below the layout's
set_max_transition 40 -clock_path [all_clocks]
