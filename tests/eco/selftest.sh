#!/bin/bash
# Damaged copies of a frozen partition, each of which compare.py must fail
set -u

[ $# -eq 2 ] || { echo "usage: tests/eco/selftest.sh FROZEN.odb WORKDIR"; exit 1; }
[ -f "$1" ] || { echo "SELFTEST FAIL: no database $1"; exit 1; }
command -v openroad > /dev/null || { echo "SELFTEST FAIL: openroad not found"; exit 1; }
mkdir -p "$2" || { echo "SELFTEST FAIL: cannot create $2"; exit 1; }
frozen=$(realpath "$1")
work=$(realpath "$2")
cd "$(dirname "$0")/../.."

mutate() {
  local name=$1
  rm -f "$work/$name.odb"
  openroad -no_splash -threads 1 -exit -python tests/eco/mutate.py "$name" "$frozen" "$work/$name.odb" \
    > "$work/$name.mutate.log" 2>&1
  if [ ! -s "$work/$name.odb" ] || ! grep -q "^MUTATED $name" "$work/$name.mutate.log"; then
    echo "SELFTEST FAIL: no $name copy (see $work/$name.mutate.log)"
    exit 1
  fi
  grep "^MUTATED" "$work/$name.mutate.log"
}

compare() {
  local name=$1 eco=$2
  python3 tests/eco/compare.py --frozen "$frozen" --eco "$eco" --json "$work/$name.json" > "$work/$name.log" 2>&1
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

# the frozen database against itself
compare control "$frozen"
if [ "$(cat "$work/control.status")" -eq 0 ] && tail -n 1 "$work/control.log" | grep -q "^ECO COMPARE PASS$" \
    && grep -q '"verdict": "PASS"' "$work/control.json"; then
  echo "SELFTEST PASS control: $(grep "^PASS  placement" "$work/control.log")"
else
  echo "SELFTEST FAIL control: the frozen database does not pass against itself (see $work/control.log)"
  status=1
fi

# damaged copies
for name in pin die cells macro no_block; do
  mutate $name
  compare $name "$work/$name.odb"
done
expect pin "^FAIL  pins: .*1 differ" "^PASS  die_area" "^PASS  macros" "^PASS  placement"
expect die "^FAIL  die_area: " "^PASS  core_area" "^PASS  pins" "^PASS  placement"
expect cells "^FAIL  placement: 9[0-4]\.[0-9]*% of " "^logical.moved_pct  *6\.0" "^PASS  pins" "^PASS  macros"
expect macro "^FAIL  macros: .*1 differ" "^PASS  pins" "^PASS  placement"
expect no_block "^FAIL  .*no_block.odb holds no block"

# inputs that cannot be read
compare missing "$work/absent.odb"
expect missing "^FAIL  no file $work/absent.odb"
head -c 1000000 "$frozen" > "$work/truncated.odb"
compare truncated "$work/truncated.odb"
expect truncated "^FAIL  the comparison did not finish"

[ $status -eq 0 ] && echo "SELFTEST PASS" || echo "SELFTEST FAIL"
exit $status
