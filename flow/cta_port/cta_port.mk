cta_port_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cta_port.json"))["files"]))')
cta_port_SDC = constraints/cta_port.func.sdc

$(eval $(call layout_level,cta_port))
