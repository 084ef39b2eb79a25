#!/bin/bash
# Equivalence of a layout netlist with the RTL: equiv.sh SYNTH_DIR NETLIST RUN_DIR
set -euo pipefail

synth_dir=$1
netlist=$2
run_dir=$3

# Inputs one folder below the run
# eqcheck refuses paths through symbolic links and inputs in its own folder.
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
run_dir=$(realpath "$run_dir")
cp "$synth_dir/reference.v" "$synth_dir/reference.v.boxes" "$synth_dir/reference.found" "$run_dir/in/"
cp -r "$synth_dir/stages" "$run_dir/in/stages"
cp "$synth_dir/equiv.yaml" "$run_dir/equiv.yaml"

# Optional overrides of the job: EQUIV_GOLDEN_X, EQUIV_RESET (held for
# EQUIV_RESET_CYCLES, by default the minimum reset of four edges),
# EQUIV_THREADS, EQUIV_BUDGET_S, EQUIV_UNSET (unset_registers)
if [ -n "${EQUIV_GOLDEN_X:-}" ]; then
  sed -i "s/^golden_x: .*/golden_x: $EQUIV_GOLDEN_X/" "$run_dir/equiv.yaml"
fi
if [ -n "${EQUIV_THREADS:-}" ]; then
  sed -i "s/^threads: .*/threads: $EQUIV_THREADS/" "$run_dir/equiv.yaml"
fi
if [ -n "${EQUIV_RESET:-}" ]; then
  echo "reset: {$EQUIV_RESET}" >> "$run_dir/equiv.yaml"
  echo "reset_cycles: ${EQUIV_RESET_CYCLES:-4}" >> "$run_dir/equiv.yaml"
fi
if [ -n "${EQUIV_UNSET:-}" ]; then
  echo "unset_registers: $EQUIV_UNSET" >> "$run_dir/equiv.yaml"
fi
# Liberty of the cell flavours beyond synthesis's own, which layout may swap
# in: EQUIV_EXTRA_LIBERTY
if [ -n "${EQUIV_EXTRA_LIBERTY:-}" ]; then
  extra=$(for file in $EQUIV_EXTRA_LIBERTY; do printf ", '%s'" "$file"; done)
  sed -i "s|^\(liberty_files: \[.*\)\]$|\1$extra]|" "$run_dir/equiv.yaml"
  grep -q "^liberty_files: .*$(basename "${EQUIV_EXTRA_LIBERTY##* }")'\]$" "$run_dir/equiv.yaml" || {
    echo "equiv.sh: the extra Liberty files were not added to the job"
    exit 5
  }
fi
if [ -n "${EQUIV_BUDGET_S:-}" ]; then
  sed -i "s/^budget_wall_s: .*/budget_wall_s: $EQUIV_BUDGET_S/" "$run_dir/equiv.yaml"
fi

# Netlist without scan_out
# The reference lacks the port, so this copy turns it into a plain wire.
perl -0pe '
  s{^(module\s+parowan_dme\s*\()([^;]*?)(\);)}{$1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . $3}me;
  s{^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out;}{$1wire$2 scan_out;}m;
' "$netlist" > "$run_dir/in/netlist.v"
if ! grep -q "^ *wire *\[15:0\] scan_out;" "$run_dir/in/netlist.v"; then
  echo "equiv.sh: scan_out was not found as an output of $netlist"
  exit 5
fi

# Instances renamed for the proof, one 'old new' pair a line: EQUIV_RENAME.
# Registers pair by name, and a spare flop that an ECO uses takes the name of
# the register it holds.
if [ -n "${EQUIV_RENAME:-}" ]; then
  while read -r old new; do
    case "$old" in ''|'#'*) continue ;; esac
    OLD="$old" NEW="$new" perl -pi -e 's/^(\s*\w+\s+)\Q$ENV{OLD}\E\s*\(/$1\\$ENV{NEW} (/' "$run_dir/in/netlist.v"
    grep -qF "\\$new (" "$run_dir/in/netlist.v" || {
      echo "equiv.sh: $old was not renamed to $new"
      exit 5
    }
  done < "$EQUIV_RENAME"
fi

cd "$run_dir"
status=0
eqcheck --config equiv.yaml > eqcheck.out 2>&1 || status=$?
grep "Verdict" eqcheck.out || tail -20 eqcheck.out
exit $status
