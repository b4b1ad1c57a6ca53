# Gate pins, and slice pins whose gate lies inside the slice, on the nets that
# the strict antenna deck found over 220 in the top's GDS (make antenna-check,
# layout of commit 99875eb, run r19), with the cumulative ratio found. The
# five nets between 200 and 220 stand, four of them on the slices' own input
# buffers.
max_cap11716/A # 539.5
