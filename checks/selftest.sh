#!/usr/bin/env bash
# Each check of the project's own is run once on a bad input and must fail there. Needs the
# routed tile and its sign-off run (build/alcor_tile, build/signoff/alcor_tile).
set -u
work=build/checks/selftest
rm -rf "$work"
mkdir -p "$work"
tile_run=build/signoff/alcor_tile
failures=0

expect_fail() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "selftest $name: the check passed on a bad input"
    failures=$((failures + 1))
  else
    echo "selftest $name: fails as it must ($(grep -m1 -E 'FAIL|error' "$work/$name.log" | cut -c1-100))"
  fi
}

# SCAN SHIFT
expect_fail scan_swap python3 checks/scan_shift.py alcor_tile --fault swap --work "$work/scan"
expect_fail scan_short python3 checks/scan_shift.py alcor_tile --fault short --work "$work/scan"

# RESET
expect_fail reset_rtl python3 checks/reset_x.py rtl --fault unit --work "$work/reset"
expect_fail reset_netlist python3 checks/reset_x.py netlist --fault reset --work "$work/reset"

# FLAT TIMING
# The tile alone has about 1.6 ns of insertion, outside the top's window of 4.1 to 4.6 ns.
expect_fail flat_window python3 checks/flat_timing.py alcor_tile alcor_tile=$tile_run --out "$work/flat_window"
mkdir -p "$work/no_fast/parasitics"
ln -s "$(realpath $tile_run/layout)" "$work/no_fast/layout"
ln -s "$(realpath $tile_run/parasitics/slow_1p08V_125C.spef)" "$work/no_fast/parasitics/"
expect_fail flat_spef python3 checks/flat_timing.py alcor_tile alcor_tile=$work/no_fast \
  --insertion 1.0:2.2 --port-insertion 1.0:2.2 --skew 0.3 --out "$work/flat_spef"

# IR AND CURRENT DENSITY
mkdir -p "$work/bad_ir"
cp -r "$tile_run/ir" "$work/bad_ir/ir"
ln -s "$(realpath $tile_run/layout)" "$work/bad_ir/layout"
sed -i '5000s/^\(Metal1,\)[^,]*/\1x5.61/' "$work/bad_ir/ir/VDD.current.csv"
expect_fail ir_row openroad -python -no_splash -exit checks/ir_total.py alcor_tile=$work/bad_ir

# UTILIZATION, CHANNELS AND OUTLINE
# A copy of the routed tile with 4,000 more buffers lies far over the planned 52%.
cat > "$work/crowd.py" <<'PY'
import odb
db = odb.dbDatabase.create()
odb.read_db(db, "build/alcor_tile/8_final.odb")
block = db.getChip().getBlock()
master = db.findMaster("sg13g2_buf_16")
for index in range(4000):
    odb.dbInst_create(block, master, f"crowd_{index}")
odb.write_db(db, "build/checks/selftest/crowded.odb")
PY
openroad -python -no_splash -exit "$work/crowd.py" > "$work/crowd.log" 2>&1
expect_fail utilization openroad -python -no_splash -exit flow/check_floorplan.py "$work/crowded.odb"

echo "selftest: $failures checks passed on a bad input"
exit $((failures > 0))
