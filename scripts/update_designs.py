# -----------------------------------------------------------------------------
# update_designs.py
# Refresh the RTL file lists of the design descriptions
# -----------------------------------------------------------------------------

import glob
import json
import sys

SLICE_COMMON = ["rtl/common/clock_gate.v", "rtl/common/sram_256x64.v"]


def rtl(folder):
    return sorted(glob.glob(folder + "/*.v"))


def main():
    slice_files = SLICE_COMMON + rtl("rtl/slice")
    top_files = rtl("rtl/common") + rtl("rtl/slice") + rtl("rtl/top")
    stale = False

    for name, files in (("spgemm_slice", slice_files), ("spgemm", top_files)):
        path = "designs/%s.json" % name
        with open(path) as handle:
            design = json.load(handle)
        if design["files"] != files:
            stale = True
            design["files"] = files
            if "--check" not in sys.argv:
                with open(path, "w") as handle:
                    handle.write(json.dumps(design, indent=2) + "\n")

    # --check only reports a list that no longer matches rtl/
    if stale and "--check" in sys.argv:
        print("design file lists differ from rtl/")
        sys.exit(1)


if __name__ == "__main__":
    main()
