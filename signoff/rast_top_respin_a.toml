# Renderer top of release 2.0, revision a

# A new layout of the top on the lanes of release 1.2, in the outline of
# release 1.3 and with its pins, so that chip integration sees no change at
# the edges.
[frozen]
start = "build/metal/rast_top-a/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.0 lays the top out again from new RTL; only its outline, pins and pin order are those of release 1.3"
