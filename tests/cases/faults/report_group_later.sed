66s/group_pending\[group\] & (GROUP_BITS'(group) > group_pick)/group_pending[group] | (GROUP_BITS'(group) > group_pick)/
