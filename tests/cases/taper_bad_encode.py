"""Bad case for flow/common/taper_pins.py: the encoder writes every path back with its rule, so
the rewritten wire of each stub differs from the one meant, and the script must stop on it."""
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow", "common"))
import taper_pins  # noqa: E402

stock = taper_pins.encode
taper_pins.encode = lambda wire, ops, tapered: stock(wire, ops, set())
taper_pins.main()
