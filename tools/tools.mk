# the four tools of the flow, installed on the machine and not from a registry
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "missing $$tool"; exit 1; }; \
	done
	@gatesyn --version | head -1
	@laypnr --version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1

.PHONY: check-tools
