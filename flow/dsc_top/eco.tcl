# Changes after placement

# None yet: hold and timing fixes after the clock tree go here.
