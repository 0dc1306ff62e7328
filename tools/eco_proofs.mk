# Tool commands of the ECO proofs

# Check that a failed proof differs from the RTL at the given points alone.
EQUIV_POINTS = python3 tools/eqcheck_points.py

# release 1.3's tops
EQUIV_TOP_METAL_SETTINGS := tools/eqcheck_top_metal.yml
EQUIV_SCAN_TOP_METAL_SETTINGS := tools/eqcheck_scan_top_metal.yml
