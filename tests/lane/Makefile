# Lane datapath testbench, the same as tests/lane/run.sh
UPDATES ?= 3000

.PHONY: all
all:
	./run.sh +updates=$(UPDATES)
