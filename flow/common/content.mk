# Content stamps for restartable steps

ifndef CONTENT_MK
CONTENT_MK := 1
#
# A step depends on a stamp that holds the checksums of its inputs. The
# stamp is rewritten, and its date moves, only when a checksum changes, so
# a touched but unchanged file reruns nothing.
#
# $(call content_stamp,FILES) is the recipe of a stamp target; give the
# target FORCE as a prerequisite, with FILES, so it is checked on every run.

content_stamp = @mkdir -p $(@D) && sha256sum $(sort $(1)) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

endif
