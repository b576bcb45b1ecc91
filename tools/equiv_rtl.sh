#!/bin/sh
# Proves with yosys that a module of the RTL is equivalent to the same module at another commit, for
# changes meant only to move logic between registers and cycles' ends without changing behaviour.
#
#   tools/equiv_rtl.sh MODULE FILE COMMIT [NAME...]
#
# FILE is the module's source under rtl/, COMMIT the reference. Each NAME is a signal that is not
# matched between the two versions, for a wire that differs only where it is not used. The check
# fails unless yosys proves every equivalence cell (equiv_simple, five cycles back).
set -eu
[ $# -ge 3 ] || { echo "usage: $0 MODULE FILE COMMIT [NAME...]" >&2; exit 2; }
module=$1; file=$2; commit=$3; shift 3
work=${EQUIV_DIR:-build/equiv}/$module
mkdir -p "$work"
git show "$commit:$file" | sed "s/^module $module\b/module ${module}_gold/" > "$work/gold.sv"
grep -q "^module ${module}_gold" "$work/gold.sv" || { echo "equiv: no module $module in $file at $commit" >&2; exit 1; }
: > "$work/blacklist.txt"
for name in "$@"; do echo "$name" >> "$work/blacklist.txt"; done
if ! yosys -q -l "$work/yosys.log" -p "read_slang -D SYNTHESIS rtl/pkg/dba_pkg.sv $work/gold.sv $file \
      --top ${module}_gold --top $module; proc; opt_clean; memory -nomap; opt_clean; async2sync; \
      equiv_make -blacklist $work/blacklist.txt ${module}_gold $module equiv; hierarchy -top equiv; flatten; \
      equiv_simple -seq 5; equiv_status" > /dev/null 2>&1; then
  echo "equiv: yosys failed, log in $work/yosys.log" >&2
  exit 1
fi
grep -A2 "equiv cells in equiv" "$work/yosys.log"
grep -q "Equivalence successfully proven" "$work/yosys.log" || { echo "equiv: $module differs from $commit" >&2; exit 1; }
