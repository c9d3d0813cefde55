#!/bin/sh
# Each broken copy of a power run's report and instance table must stop the power split with FAIL.
set -u
run_dir=$1
limits=$2
out_dir=$3
status=0
for file in report.json power/instances.tsv; do
  test -s "$run_dir/$file" || { echo "FAIL power-split-fail: no $run_dir/$file"; exit 1; }
done

for name in missing_table header short_line five_srams unparsed not_a_number no_total; do
  case_dir=$out_dir/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir/power"
  cp "$run_dir/report.json" "$case_dir/"
  cp "$run_dir/power/instances.tsv" "$case_dir/power/"
  table=$case_dir/power/instances.tsv
  case $name in
    missing_table) rm "$table" ;;
    header) sed -i '1s/internal_w/internal/' "$table" ;;
    short_line) sed -i '2s/\t[^\t]*$//' "$table" ;;
    five_srams) sed -i '0,/\tfakeram7_256x32\t/{/\tfakeram7_256x32\t/d}' "$table" ;;
    unparsed) sed -i '2s/\t[^\t]*$/\t1.5e-3 W/' "$table" ;;
    not_a_number) sed -i '2s/\t[^\t]*$/\tnan/' "$table" ;;
    no_total) python3 -c "import json, sys; p = sys.argv[1]; r = json.load(open(p)); del r['figures']['power_mw']; json.dump(r, open(p, 'w'))" \
      "$case_dir/report.json" ;;
  esac
  python3 flow/power_split.py --run "$case_dir" --limits "$limits" --label "$name" --out "$case_dir/split.txt" \
    > "$case_dir/split.log" 2>&1
  result=$?
  if [ $result -ne 0 ] && grep -q '^FAIL power split' "$case_dir/split.log" && [ ! -e "$case_dir/split.txt" ]; then
    echo "PASS $name: $(head -1 "$case_dir/split.log")"
  else
    echo "FAIL $name: the power split exited $result"
    status=1
  fi
done
exit $status
