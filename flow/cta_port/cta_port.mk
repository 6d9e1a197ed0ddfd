cta_port_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cta_port.json"))["files"]))')

# The top reads the views of the routed partition.
cta_port_ABSTRACT_DB = build/cta_port_route/results/6_final.odb

$(eval $(call layout_level,cta_port))
