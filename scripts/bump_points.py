#!/usr/bin/env python3
"""Bump points of a power.sources table as lines of net, layer, x, y."""
import sys
import tomllib

with open(sys.argv[1], "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]
for net, points in sources.items():
    for layer, x, y in points:
        print(net, layer, x, y)
