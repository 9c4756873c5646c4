#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_readback.sh
# Hand-off read-back on good and broken views
# -----------------------------------------------------------------------------
# Usage: tests/handoff/test_readback.sh [BUILD]
# It needs the views of make handoff (or handoff-views) in BUILD/handoff.
project=$(cd "$(dirname "$0")/../.." && pwd)
source "$project/tests/checks/common.sh"
cd "$project"

build=$(realpath "${1:-build}")
handoff=$build/handoff
def=$build/spgemm/6_final.def
for file in "$handoff/spgemm_tt.lib" "$handoff/spgemm.gds" "$handoff/readback/reference_tt.txt" "$def"; do
    [ -s "$file" ] || { echo "FAIL  missing $file, run make handoff first"; exit 2; }
done

# A copy of the hand-off folder of links, with one view replaced
copy() {
    rm -rf "$work/$1"
    mkdir -p "$work/$1/readback"
    for file in "$handoff"/*.*; do
        ln -s "$file" "$work/$1/"
    done
    ln -s "$handoff"/readback/reference_*.txt "$work/$1/readback/"
}

readback() {
    flow/handoff/readback.sh "$@"
}

copy good
expect "views as made pass the timing read-back" 0 '^pass  timing tt'  readback "$work/good" "$def" timing
expect "views as made pass the GDS read-back"    0 '^pass  gds'        readback "$work/good" "$def" gds

# A Liberty file cut off halfway
copy truncated
rm "$work/truncated/spgemm_tt.lib"
head -c $(($(stat -c %s "$handoff/spgemm_tt.lib") / 2)) "$handoff/spgemm_tt.lib" > "$work/truncated/spgemm_tt.lib"
expect "truncated TT model fails" 1 '^FAIL  timing tt' readback "$work/truncated" "$def" timing

# A model whose setup checks are all 5 ps larger than the netlist's margins
copy shifted
rm "$work/shifted/spgemm_tt.lib"
python3 - "$handoff/spgemm_tt.lib" "$work/shifted/spgemm_tt.lib" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
def shift(block):
    return re.sub(r'values\("(-?[\d.]+)"\)', lambda value: f'values("{float(value.group(1)) + 5:.5f}")', block.group(0))
text = re.sub(r"timing_type : setup_rising;.*?\n      \}", shift, text, flags=re.S)
open(sys.argv[2], "w").write(text)
PYTHON
expect "TT model 5 ps off fails" 1 '^mem_in +setup .*FAIL \(beyond 0.1 ps\)' readback "$work/shifted" "$def" timing

# A GDS of the top's outline alone, without the slice cell
copy no_slice
rm "$work/no_slice/spgemm.gds"
"${PYTHON_EXE:-python3}" - "$work/no_slice/spgemm.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("spgemm")
top.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 496.776, 369.36))
layout.write(sys.argv[1])
PYTHON
expect "GDS without the slice cell fails" 1 'no cell spgemm_slice' readback "$work/no_slice" "$def" gds

finish
