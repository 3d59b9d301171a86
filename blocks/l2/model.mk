# L2 MEMORY PORT MODEL
# Outside CI. The checker's C needs -mcx16 for its 16-byte compare-and-swap.
L2_MODEL = build/model/l2

.PHONY: model
model:
	mkdir -p $(L2_MODEL)
	rumur --threads 1 blocks/l2/model/memory_port.m --output $(L2_MODEL)/memory_port.c
	cc -O2 -mcx16 -o $(L2_MODEL)/memory_port $(L2_MODEL)/memory_port.c -lpthread
	set -o pipefail; timeout 300 $(L2_MODEL)/memory_port | tee $(L2_MODEL)/memory_port.log
	grep -q 'No error found' $(L2_MODEL)/memory_port.log
