# Gate pins, and slice pins whose gate lies inside the slice, on the nets that
# the strict antenna deck found over 220 in the top's GDS (make antenna-check,
# layout of commit b7af7c7 before its ECOs), with the cumulative ratio found.
# One other net stands at 209.7, under 220.
max_cap12107/A # 420.2
