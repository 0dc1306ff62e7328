# Tool commands of the ECO proofs

# Check that a failed proof differs from the RTL at the given points alone.
EQUIV_POINTS = python3 tools/eqcheck_points.py
