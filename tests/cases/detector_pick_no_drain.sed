# ====================================================================
# detector_pick_no_drain.sed   Sweep product issued without the drain
# ====================================================================

# The blocked-pick check must fail on this: a new sweep's M x T product
# no longer waits for the previous sweep's decision, so the return
# sequence of the check never finds a stream entry waiting behind a
# sweep that can read.
s/assign product_ready\[t\] = sweep_product\[t\] & ~sweep_drain\[t\];/assign product_ready[t] = sweep_product[t];/
