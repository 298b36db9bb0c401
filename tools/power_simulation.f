--two-state=random:1
--two-state-module ecr_top
