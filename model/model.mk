# Reference model and bench vectors

.PHONY: vectors model-test

# regenerate tests/cases and compare it with the committed files
vectors:
	python3 model/gen_vectors.py
	python3 model/gen_rxlog_wrap.py
	python3 model/gen_rxlog_reset.py
	@changed="$$(git status --porcelain --untracked-files=all -- tests/cases)"; \
	if [ -n "$$changed" ]; then \
		echo "vectors: tests/cases differs from the committed files:"; \
		echo "$$changed"; \
		git --no-pager diff --stat -- tests/cases; \
		exit 1; \
	fi; \
	echo "vectors: tests/cases matches the committed files"

model-test:
	python3 tests/test_model.py
