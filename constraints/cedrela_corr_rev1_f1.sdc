source constraints/cedrela_corr_f1.sdc

# Release 2.1 adds no exception in f1: the synchronizer of the current
# epoch's mode crosses between clocks that are timed together here.
