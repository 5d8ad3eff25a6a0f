# ====================================================================
# config_compact_cts.mk
# Clock tree and routing settings of the compact derivative
# ====================================================================

# The derivative starts from the standard grade's clock tree and
# routing settings (flow/config.mk); what it changes stands here.
