# Clock-path slew limit far under any tree's slew

set_max_transition 5 -clock_path [all_clocks]
