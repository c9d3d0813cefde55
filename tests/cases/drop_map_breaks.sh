#!/bin/sh
# Each broken copy of the ir files must stop the drop map with FAIL.
set -u
source_dir=$1
out_dir=$2
die=$3
status=0
for file in VSS.voltage.csv VSS.current.csv; do
  test -s "$source_dir/$file" || { echo "FAIL drop-maps-fail: no $source_dir/$file"; exit 1; }
done

for name in missing_voltage header_voltage short_voltage header_current short_current; do
  case_dir=$out_dir/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  cp "$source_dir/VSS.voltage.csv" "$source_dir/VSS.current.csv" "$case_dir/"
  case $name in
    missing_voltage) rm "$case_dir/VSS.voltage.csv" ;;
    header_voltage) sed -i '1s/Voltage/Volts/' "$case_dir/VSS.voltage.csv" ;;
    short_voltage) sed -i '2s/,[^,]*$//' "$case_dir/VSS.voltage.csv" ;;
    header_current) sed -i '1s/^Node0 Layer/Layer/' "$case_dir/VSS.current.csv" ;;
    short_current) sed -i '2s/,[^,]*$//' "$case_dir/VSS.current.csv" ;;
  esac
  # shellcheck disable=SC2086
  python3 flow/drop_map.py --ir "$case_dir" --net VSS --supply 0 --die $die --full-scale-mv 9.45 \
    --out "$case_dir/VSS.png" > "$case_dir/map.log" 2>&1
  result=$?
  if [ $result -ne 0 ] && grep -q '^FAIL drop map' "$case_dir/map.log" && [ ! -e "$case_dir/VSS.png" ]; then
    echo "PASS $name: $(head -1 "$case_dir/map.log")"
  else
    echo "FAIL $name: the drop map exited $result"
    status=1
  fi
  rm -f "$case_dir/VSS.voltage.csv" "$case_dir/VSS.current.csv"
done
exit $status
