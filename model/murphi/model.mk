MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_NAMES := set_msgs set_pipe
MODEL_SECONDS := 300

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "MODEL FAIL rumur not found"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@for name in $(MODEL_NAMES); do \
	  rumur --deadlock-detection stuck --output $(MODEL_OUT)/$$name.c $(MODEL_SRC)/$$name.m || { echo "MODEL FAIL $$name rumur"; exit 1; }; \
	  gcc -O2 -mcx16 -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread || { echo "MODEL FAIL $$name cc"; exit 1; }; \
	  timeout $(MODEL_SECONDS) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; status=$$?; \
	  grep -A2 "State Space Explored" $(MODEL_OUT)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$$name.log; then \
	    grep -m5 -E "failed|eadlock|rror" $(MODEL_OUT)/$$name.log; \
	    echo "MODEL FAIL $$name (exit $$status, log $(MODEL_OUT)/$$name.log)"; exit 1; \
	  fi; \
	  echo "MODEL PASS $$name"; \
	done
