# accept rule of every walk and of the near compare
net u_front_end.gen_lane[*].u_match_lane.accept_result[*]
net u_front_end.u_selector.near_accept

# its kept inputs
boundary u_front_end.gen_lane[*].u_match_lane.accept_length[*]
boundary u_front_end.gen_lane[*].u_match_lane.accept_distance[*]
boundary u_front_end.u_selector.near_accept_length[*]
boundary u_front_end.u_selector.near_accept_distance[*]
