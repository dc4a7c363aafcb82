u_frame_ctrl.engine_idle
