# Bluefin-PCE reference model

BUILD := ../build/model
CASES := ../tests/cases
CC := cc
CFLAGS := -O2 -std=c11 -Wall -Wextra

all: $(BUILD)/pce_case $(BUILD)/pce_check $(BUILD)/libpce_model.a

$(BUILD):
	mkdir -p $@

$(BUILD)/%.o: %.c pce_model.h | $(BUILD)
	$(CC) $(CFLAGS) -c -o $@ $<

$(BUILD)/libpce_model.a: $(BUILD)/pce_model.o
	ar rcs $@ $^

$(BUILD)/pce_case: $(BUILD)/pce_case.o $(BUILD)/pce_model.o
	$(CC) $(CFLAGS) -o $@ $^

$(BUILD)/pce_check: $(BUILD)/pce_check.o $(BUILD)/pce_model.o
	$(CC) $(CFLAGS) -o $@ $^

# random layers, then committed cases
check: all
	$(BUILD)/pce_check
	$(BUILD)/pce_check --manifest $(CASES)/cases.txt

clean:
	rm -rf $(BUILD)

.PHONY: all check clean
