# fsc_seq constraints for its timing model: the flow's, without driving cells
set timing_model 1
source constraints/fsc_seq.flow.sdc
