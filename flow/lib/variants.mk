# RESULT VARIANTS
# The database of each level that the top, the views and the project's checks
# read: the flow's own (base), or eco for a partition whose ECO stage
# (make LEVEL-eco, scripts/eco.mk) is put in the chain. The sign-off
# configurations in signoff/ name the same folders and change with them.
# The partitions take the flow's own database: the page channel's ECO stopped
# on a pin without an access point in its first route (run P10, DRT-1231). The
# top takes its closure ECO (make stripe_recovery-eco).
variant.page_channel ?= base
variant.combiner ?= base
variant.stripe_recovery ?= eco
