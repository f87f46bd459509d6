# Pictures of the final layout

source $::env(SCRIPTS_DIR)/settings.tcl
read_db $::env(BUILD)/6_final.odb
set reports $::env(BUILD)/reports

# Draw the routed block without the supply nets
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/6_final.png

# Draw the clock nets alone
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $reports/6_final_clock.png
