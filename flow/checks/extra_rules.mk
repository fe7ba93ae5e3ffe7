# Kit's extra DRC rules

VARIANT ?= base
JOBS ?= 8
EXTRA_RULES_OUT = build/signoff/extra-rules-$(VARIANT)

.PHONY: extra-rules

# Run the extra decks on the GDS of VARIANT, apart from sign-off. The
# latch-up deck alone takes about 5 hours on one thread.
extra-rules:
	signoff run signoff/moco.toml -D rules=extra_rules --only drc -j $(JOBS) -D variant=$(VARIANT) --out $(EXTRA_RULES_OUT)
