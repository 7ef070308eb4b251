# HAND-OFF
# The set for chip integration, written from the signed-off database into a folder of its own.
# HANDOFF_RUN names the run of runs/ that made the database.
HANDOFF      ?= build/handoff
HANDOFF_RUN  ?=
HANDOFF_SET   = $(notdir $(VIEW_FILES)) manifest.txt

.PHONY: handoff handoff-manifest handoff-complete
handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run that made $(VIEW_ODB) with HANDOFF_RUN"; exit 1; }
	@test -s $(VIEW_ODB) && test -s $(VIEW_GDS) || { echo "handoff: no database $(VIEW_ODB) or GDS $(VIEW_GDS)"; exit 1; }
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_SET))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) VIEWS=$(HANDOFF) views handoff-manifest
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-complete

handoff-complete:
	@missing=""; \
	for file in $(HANDOFF_SET); do \
	  test -s $(HANDOFF)/$$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff: missing or empty in $(HANDOFF):$$missing"; exit 1; fi
	@echo "handoff: $(words $(HANDOFF_SET)) files in $(HANDOFF) from run $(HANDOFF_RUN)"

# Each file with the session or copy that wrote it. Run through handoff, with VIEWS the folder.
handoff-manifest: views
	@commit=$$(git describe --always --dirty --abbrev=12); \
	{ \
	  echo "tower_rwc hand-off from run $(HANDOFF_RUN), commit $$commit"; \
	  echo "database $(VIEW_ODB), sha256 $$(sha256sum < $(VIEW_ODB) | cut -c1-64)"; \
	  echo "ss Liberty $(view_libs_ss)"; \
	  echo "tt Liberty $(view_libs_tt)"; \
	  echo "ff Liberty $(view_libs_ff)"; \
	  for file in $(notdir $(VIEW_FILES)); do \
	    case $$file in \
	      *.gds) source=$(VIEW_GDS); command="cp $(VIEW_GDS) $(VIEWS)/$$file" ;; \
	      *_func.sdc) source=$(VIEW_ODB); command='$(subst ','\'',$(call view_command,func,ss))' ;; \
	      *_shift.sdc) source=$(VIEW_ODB); command='$(subst ','\'',$(call view_command,shift,ss))' ;; \
	      *_ss*.lib) source=$(VIEW_ODB); command='$(subst ','\'',$(call view_command,ss,ss))' ;; \
	      *_tt*.lib) source=$(VIEW_ODB); command='$(subst ','\'',$(call view_command,tt,tt))' ;; \
	      *_ff*.lib) source=$(VIEW_ODB); command='$(subst ','\'',$(call view_command,ff,ff))' ;; \
	      *) source=$(VIEW_ODB); command='$(subst ','\'',$(view_layout))' ;; \
	    esac; \
	    echo; \
	    echo "file     $$file"; \
	    echo "bytes    $$(stat -c %s $(VIEWS)/$$file)"; \
	    echo "sha256   $$(sha256sum < $(VIEWS)/$$file | cut -c1-64)"; \
	    echo "run      $(HANDOFF_RUN)"; \
	    echo "commit   $$commit"; \
	    echo "source   $$source"; \
	    echo "command  $$command"; \
	  done; \
	} > $(VIEWS)/manifest.txt
