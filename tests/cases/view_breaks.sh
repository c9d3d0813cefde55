#!/bin/sh
set -eu
name=$1
source_dir=$2
dir=$3
top=$4

# The break folder holds links to the views. A break replaces one link by a spoiled copy.
spoil() {
  file=$1
  shift
  rm -f "$dir/$file"
  "$@" < "$source_dir/$file" > "$dir/$file"
  if cmp -s "$source_dir/$file" "$dir/$file"; then
    echo "break $name changed nothing in $file"
    exit 1
  fi
}

case $name in
  # CHECK BREAKS
  same_liberty) spoil ${top}_func_FF.lib cat "$source_dir/${top}_func_SS.lib" ;;
  unread_table) spoil ${top}_func_FF.lib sed '0,/values("/s//values("x/' ;;
  missing_view) rm "$dir/$top.v" ;;
  empty_view) spoil ${top}_FF.spef true ;;
  blocked_m7) spoil $top.lef sed '/^ *LAYER M7 ;/a\     RECT  0 0 1000 1000 ;' ;;
  lef_supply) spoil $top.lef awk '/^  PIN VDD$/ { pin = 1 } /^  END VDD$/ { pin = 0 }
    pin && /^ *LAYER / { layer = $2 } !(pin && layer == "M8" && /^ *(LAYER|RECT) /)' ;;
  liberty_capacitance) spoil ${top}_func_FF.lib sed '/^    pin("iq_valid") {/,/^    }/{/^      capacitance :/d}' ;;
  liberty_hold) spoil ${top}_shift_SS.lib \
    sed '/^    pin("fb_valid") {/,/^    }/s/timing_type : hold_rising/timing_type : non_seq_hold_rising/' ;;

  # READ-BACK BREAKS
  lef_port) spoil $top.lef awk '/^  PIN iq_valid$/ { skip = 1 } !skip { print } /^  END iq_valid$/ { skip = 0 }' ;;
  lef_layer) spoil $top.lef sed '0,/^      LAYER M5 ;/s//      LAYER M55 ;/' ;;
  liberty_syntax) spoil ${top}_shift_SS.lib sed '0,/^    pin("iq_valid") {/s//    pin("iq_valid") {{/' ;;
  spef_truncated)
    lines=$(wc -l < "$source_dir/${top}_SS.spef")
    spoil ${top}_SS.spef head -n $((lines / 2)) ;;
  # A cut just after the end of a net leaves a file that parses, with the later nets missing.
  spef_nets)
    lines=$(wc -l < "$source_dir/${top}_SS.spef")
    spoil ${top}_SS.spef awk -v half=$((lines / 2)) '{ print } NR > half && /^\*END/ { exit }' ;;

  # The SDC is read as Tcl, so a view can end the session before its summary with status 0.
  sdc_exit) spoil ${top}_func.sdc sed '$a exit 0' ;;

  # MANIFEST BREAKS
  missing_gds) rm "$dir/$top.gds" ;;

  *)
    echo "no break $name"
    exit 1 ;;
esac
