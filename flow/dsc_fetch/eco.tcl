# Changes on the routed database

# None needed: the routed level meets its targets without an ECO round.
