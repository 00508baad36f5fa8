# expect: netlist: 1 pins not in the LEF|reserved Metal5 tracks obstructed|Liberty slow: area|GDS labels: 1 pins not in the LEF
import re


def edit(views):
    # A pin lost from the abstract
    views["lef"] = re.sub(r"\n  PIN fidx_adv\n.*?\n  END fidx_adv", "", views["lef"], flags=re.S)

    # The first Metal5 strip grown over the track at the origin
    views["lef"] = views["lef"].replace("RECT  0.000 0.310 ", "RECT  0.000 0.000 ", 1)

    # The cells' area in place of the outline's
    views["lib_slow"] = re.sub(r"area : [\d.]+;", "area : 2065314.750;", views["lib_slow"], count=1)
