# Gate pins, and slice pins whose gate lies inside the slice, on the nets that
# the strict antenna deck found over 220 in the top's GDS (make antenna-check,
# layout of commit 21c3f12, run r19), with the cumulative ratio found. No other
# net lies over 200.
max_cap13130/A # 272.9
