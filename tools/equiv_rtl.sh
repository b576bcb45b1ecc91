#!/bin/sh
# Proves with yosys that a module of the RTL, with the modules below it, is equivalent to the same
# modules at another commit, for changes meant only to move logic between registers without
# changing behaviour.
#
#   tools/equiv_rtl.sh [-i] [-u NAME]... TOP COMMIT FILE... [-- SHARED...]
#
# Each FILE is read as it is and as it was at COMMIT, where its modules are renamed with the suffix
# _gold. Each SHARED file is read once and serves both. -u NAME leaves a signal unmatched, for a wire
# that differs only where it is not used. Both tops are flattened, and the check fails unless
# yosys proves every equivalence cell (equiv_simple, five cycles back). -i is for registers that
# have no namesake at COMMIT, such as a value held one cycle late and corrected by a registered
# select. It maps the memories to flip-flops, which equiv_induct needs, and proves the cells that
# equiv_simple leaves by induction over one cycle, assuming every equivalence in the cycle before.
set -eu
unmatched=""
induct=""
while [ $# -gt 0 ]; do
  case "$1" in
    -u) unmatched="$unmatched $2"; shift 2 ;;
    -i) induct=1; shift ;;
    *) break ;;
  esac
done
[ $# -ge 3 ] || { echo "usage: $0 [-i] [-u NAME]... TOP COMMIT FILE... [-- SHARED...]" >&2; exit 2; }
memories="memory -nomap"
proofs="equiv_simple -seq 5"
if [ -n "$induct" ]; then
  memories="memory -nomap; memory_map"
  proofs="equiv_simple -seq 5; equiv_induct -seq 1"
fi
top=$1; commit=$2; shift 2
work=${EQUIV_DIR:-build/equiv}/$top
rm -rf "$work"; mkdir -p "$work"
files=""; shared=""; modules=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do files="$files $1"; shift; done
[ $# -gt 0 ] && shift
shared="$*"
for file in $files; do
  modules="$modules $(git show "$commit:$file" | sed -n -E 's/^module ([A-Za-z_0-9]+).*/\1/p')"
done
[ -n "$(echo $modules)" ] || { echo "equiv: no module in$files at $commit" >&2; exit 1; }
rename=""
for module in $modules; do
  rename="$rename -e s/^(module[[:space:]]+)$module\\b/\\1${module}_gold/ -e s/^([[:space:]]*)$module([[:space:]]+#|[[:space:]]+u_)/\\1${module}_gold\\2/"
done
gold=""
for file in $files; do
  out=$work/gold_$(basename "$file")
  git show "$commit:$file" | sed -E $rename > "$out"
  gold="$gold $out"
done
grep -q "^module ${top}_gold" $gold || { echo "equiv: no module $top at $commit" >&2; exit 1; }
: > "$work/blacklist.txt"
for name in $unmatched; do echo "$name" >> "$work/blacklist.txt"; done
if ! yosys -q -l "$work/yosys.log" -p "read_slang -D SYNTHESIS rtl/pkg/dba_pkg.sv $shared $gold $files \
      --top ${top}_gold --top $top; proc; flatten ${top}_gold $top; opt_clean; $memories; opt_clean; async2sync; \
      equiv_make -blacklist $work/blacklist.txt ${top}_gold $top equiv; hierarchy -top equiv; flatten; \
      $proofs; equiv_status" > /dev/null 2>&1; then
  echo "equiv: yosys failed, log in $work/yosys.log" >&2
  exit 1
fi
grep -A2 "equiv cells in equiv" "$work/yosys.log"
grep -q "Equivalence successfully proven" "$work/yosys.log" || { echo "equiv: $top differs from $commit" >&2; exit 1; }
