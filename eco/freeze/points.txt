# Registers whose next state the FREEZE patch changes, by RTL name. Registers that the patch adds are
# found by the synthesis of the patched RTL.
u_config.access_done            # a FREEZE write is done eight cycles late
u_config.access_rdata[0]        # ID reads 1
u_config.read_short[17]         # TINFO bit 17, forced
u_config.read_short[18]         # TINFO bit 18, no dump
u_trigger.frozen                # set by a FREEZE write too
u_trigger.record_valid
u_trigger.record_dump[*]        # the forced record
u_trigger.record_trial[*]
u_trigger.record_width[*]
u_trigger.record_sum[*]
