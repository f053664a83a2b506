#!/bin/bash
# Damaged copies of a partition or the top after an ECO, each of which compare.py must fail
set -u

[ $# -eq 2 ] || [ $# -eq 3 ] || { echo "usage: tests/eco/selftest.sh FROZEN.odb WORKDIR [ECO.odb]"; exit 1; }
for database in "$1" "${3:-$1}"; do
  [ -f "$database" ] || { echo "SELFTEST FAIL: no database $database"; exit 1; }
done
command -v openroad > /dev/null || { echo "SELFTEST FAIL: openroad not found"; exit 1; }
mkdir -p "$2" || { echo "SELFTEST FAIL: cannot create $2"; exit 1; }
frozen=$(realpath "$1")
work=$(realpath "$2")
undamaged=$(realpath "${3:-$1}")
cd "$(dirname "$0")/../.."

mutate() {
  local name=$1
  shift
  rm -f "$work/$name.odb"
  openroad -no_splash -threads 1 -exit -python tests/eco/mutate.py "$name" "$undamaged" "$work/$name.odb" "$@" \
    > "$work/$name.mutate.log" 2>&1
  if [ ! -s "$work/$name.odb" ] || ! grep -q "^MUTATED $name" "$work/$name.mutate.log"; then
    echo "SELFTEST FAIL: no $name copy (see $work/$name.mutate.log)"
    exit 1
  fi
  grep "^MUTATED" "$work/$name.mutate.log"
}

compare() {
  local name=$1 eco=$2
  shift 2
  python3 tests/eco/compare.py --frozen "$frozen" --eco "$eco" --json "$work/$name.json" "$@" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

status=0
# compare.py must exit 1, say FAIL last and print every message given
expect() {
  local name=$1 message missing=""
  shift
  for message in "$@"; do
    grep -q -- "$message" "$work/$name.log" || missing="$missing \"$message\""
  done
  if [ "$(cat "$work/$name.status")" -eq 1 ] && [ -z "$missing" ] \
      && tail -n 1 "$work/$name.log" | grep -q "^ECO COMPARE FAIL" \
      && { [ ! -e "$work/$name.json" ] || grep -q '"verdict": "FAIL"' "$work/$name.json"; }; then
    echo "SELFTEST PASS $name: $(grep -m 1 -- "$1" "$work/$name.log")"
  else
    echo "SELFTEST FAIL $name: exit status $(cat "$work/$name.status"), missing$missing in $work/$name.log"
    status=1
  fi
}

# the undamaged database, the frozen one itself unless given
compare control "$undamaged"
block=$(awk '$1 == "block" { print $2 }' "$work/control.log")
if [ "$(cat "$work/control.status")" -eq 0 ] && tail -n 1 "$work/control.log" | grep -q "^ECO COMPARE PASS$" \
    && grep -q '"verdict": "PASS"' "$work/control.json" && [ -n "$block" ]; then
  echo "SELFTEST PASS control: $block, $(grep "^PASS  placement" "$work/control.log")"
else
  echo "SELFTEST FAIL control: $undamaged does not pass against $frozen (see $work/control.log)"
  echo "SELFTEST FAIL"
  exit 1
fi

# The top's macro copy moves a partition. With an ECO database the moved cells can include added ones,
# which do not count, so the moved share of the frozen cells may fall just under 6%.
macro_master=()
macro_expected=("^FAIL  macros: .*1 differ" "^PASS  pins" "^PASS  placement")
if [ "$block" = trk_top ]; then
  macro_master=(--master trk_band)
  macro_expected+=("^      .*: trk_band .*, now trk_band ")
fi
moved_share="6\.0"
[ "$undamaged" != "$frozen" ] && moved_share="[56]\.[0-9]"

# damaged copies
for name in pin pin_order die cells macro no_block; do
  if [ $name = macro ]; then
    mutate $name "${macro_master[@]}"
  else
    mutate $name
  fi
  compare $name "$work/$name.odb"
done
expect pin "^FAIL  pins: .*1 differ" "^PASS  pin_order" "^PASS  die_area" "^PASS  macros" "^PASS  placement"
expect pin_order "^FAIL  pin_order: .*positions differ" "^PASS  pins" "^PASS  macros" "^PASS  placement"
expect die "^FAIL  die_area: " "^PASS  core_area" "^PASS  pins" "^PASS  placement"
expect cells "^FAIL  placement: 9[0-4]\.[0-9]*% of " "^logical.moved_pct  *$moved_share" "^PASS  pins" "^PASS  macros"
expect macro "${macro_expected[@]}"
expect no_block "^FAIL  .*no_block.odb holds no block"

# the other level's name
other=trk_top
[ "$block" = trk_top ] && other=trk_band
compare wrong_block "$undamaged" --block $other
expect wrong_block "^FAIL  block: .*, $other expected" "^PASS  pins" "^PASS  placement"

# inputs that cannot be read
compare missing "$work/absent.odb"
expect missing "^FAIL  no file $work/absent.odb"
head -c 1000000 "$frozen" > "$work/truncated.odb"
compare truncated "$work/truncated.odb"
expect truncated "^FAIL  the comparison did not finish"

[ $status -eq 0 ] && echo "SELFTEST PASS" || echo "SELFTEST FAIL"
exit $status
